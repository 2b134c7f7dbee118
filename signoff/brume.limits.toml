# Brume-CFG sign-off limits, from the specification
# Both revisions (base and final) are held to this file.

kind = "block"
kit = "ihp-sg13g2"

# Ceiling on the synthesized size: twice the final revision's planned 33,000 cells
cells = 66000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.333

# Functional clocks, slow corner 1.08 V 125 C with 5% OCV
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# Scan shift at 25 MHz on every clock
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Configuration port; its output delay equals the input delay
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

# Frame-write bus
[[timing.port]]
name = ["fw_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

# Zeroize request
[[timing.port]]
name = ["zeroize_req"]
modes = ["func"]
output_ns = [0.0, 3.8]

# Fuse sense interface
[[timing.port]]
name = ["fuse_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

# AHB-Lite slave
[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hresp", "hrdata"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]

# Scan data, a quarter of the period of the chain's clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput: the port's 16 bits per core cycle, within 1%
[[goal]]
figure = "bench_port_bits_per_cycle"
min = 15.84

# Tag verdict, in core cycles
[[goal]]
figure = "bench_verdict_cycles"
max = 22

# Outline, fixed at base RTL freeze: 2,177.28 x 1,451.52 um, a 3:2 rectangle
[[goal]]
figure = "die_area_um2"
min = 3160300
max = 3160430
