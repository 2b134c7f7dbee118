# Brume-CFG constraints, scan shift

# Clock periods
# Scan shift runs every clock at 25 MHz.
set core_period 40.0
set cfg_period 40.0
set hclk_period 40.0
set crossing_bound 8.333

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Configuration port clock
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.5 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

# AHB clock
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.3 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test pins
# Hold test mode for scan shift, which opens every clock gate and hands the resets to their ports
set_case_analysis 1 [get_ports test_mode]
# Hold the shift enable, so that every scan flop takes its chain input
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]
set hclk_outside [at_mean_arrival hclk]

# Functional ports
# Shift carries no transfer on these ports and their budgets hold only in operation, so each keeps a zero delay
# on its interface's clock and a bound of one core period.
set cfg_inputs [get_ports {cfg_valid cfg_data[*]}]
set core_inputs [get_ports {fw_ready fuse_data}]
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set cfg_outputs [get_ports cfg_ready]
set core_outputs [get_ports {fw_valid fw_addr[*] fw_data[*] fw_last zeroize_req fuse_sense fuse_shift}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
foreach {outside inputs outputs} [list $cfg_outside $cfg_inputs $cfg_outputs \
    $core_outside $core_inputs $core_outputs $hclk_outside $ahb_inputs $ahb_outputs] {
  set_input_delay {*}$outside 0.0 $inputs
  set_output_delay {*}$outside 0.0 $outputs
}
# Bound the functional inputs in shift, where their operating budgets do not apply
set_max_delay $crossing_bound -from [concat $cfg_inputs $core_inputs $ahb_inputs]
# Bound the functional outputs in shift, where their operating budgets do not apply
set_max_delay $crossing_bound -to [concat $cfg_outputs $core_outputs $ahb_outputs]

# Scan chains, at a quarter of the period of the chain's clock
set core_chain_ports {}
set cfg_chain_ports {}
for {set chain 0} {$chain < 13} {incr chain} {
  lappend core_chain_ports "scan_in\[$chain\]"
}
foreach chain {13 14} {
  lappend cfg_chain_ports "scan_in\[$chain\]"
}
set_input_delay {*}$core_outside -max [expr {0.25 * $core_period}] [get_ports $core_chain_ports]
set_input_delay {*}$core_outside -min 0.0 [get_ports $core_chain_ports]
set_input_delay {*}$cfg_outside -max [expr {0.25 * $cfg_period}] [get_ports $cfg_chain_ports]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports $cfg_chain_ports]
set_input_delay {*}$hclk_outside -max [expr {0.25 * $hclk_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports {scan_in[15]}]
set core_chain_outputs [string map {scan_in scan_out} $core_chain_ports]
set cfg_chain_outputs [string map {scan_in scan_out} $cfg_chain_ports]
set_output_delay {*}$core_outside -max [expr {0.25 * $core_period}] [get_ports $core_chain_outputs]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_chain_outputs]
set_output_delay {*}$cfg_outside -max [expr {0.25 * $cfg_period}] [get_ports $cfg_chain_outputs]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports $cfg_chain_outputs]
set_output_delay {*}$hclk_outside -max [expr {0.25 * $hclk_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {scan_out[15]}]

# Test mode and shift enable
# Both are held by case analysis in every mode, so their delay only marks them as timed inputs.
set_input_delay {*}$core_outside -max [expr {0.25 * $core_period}] [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {test_mode scan_en}]

# Core reset
set_input_delay {*}$core_outside -max 0.0 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]
# Bound core_rst_n to one core period: it is asserted asynchronously and released through a synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports core_rst_n]
# Cut the hold and removal checks of core_rst_n, whose release is synchronized inside the block
set_false_path -hold -from [get_ports core_rst_n]

# Configuration port reset
set_input_delay {*}$cfg_outside -max 0.0 [get_ports cfg_rst_n]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports cfg_rst_n]
# Bound cfg_rst_n to one core period: it is asserted asynchronously and released through a synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports cfg_rst_n]
# Cut the hold and removal checks of cfg_rst_n, whose release is synchronized inside the block
set_false_path -hold -from [get_ports cfg_rst_n]

# Crossings from cfg_clk to core_clk
# Bound the FIFO words and write pointer, which the core reads only behind its pointer synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Cut hold on the FIFO words and write pointer, which have no common clock with their readers
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# Crossings from core_clk to cfg_clk
# Bound the read pointer, reset handshake and scan lock, which the port side takes only through synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# Cut hold on the read pointer and reset handshake, which have no common clock with their readers
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# Crossings from hclk to core_clk
# Bound the control requests and hresetn, which the core takes only through synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# Cut hold on the control requests and hresetn, which have no common clock with their readers
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# Crossings from core_clk to hclk
# Bound the status snapshot and its handshake, which hclk captures only behind a synchronized toggle
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# Cut hold on the status snapshot and its handshake, which have no common clock with their readers
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
