# Brume-CFG final revision
# The RTL is the base RTL with eco/final.patch applied by make final-rtl, which must run first.
include = ["signoff/brume.limits.toml", "signoff/coverage_final.toml", "signoff/logic.toml", "signoff/power.toml"]
design = "design_final.json"
# Each tool's time-out is four times the default, as for the base.
patience = 4

# The final revision's build folder, and the base's, whose layout fixes the outline and pins
[vars]
flow = "build/final/flow"
base = "build/flow"

[files]
synth = "$flow/synth/brume.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

[frozen]
start = "$base/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the final revision replaces the base in the same outline at the top level, so its ports, pin shapes, pin order and die must be the base's"

[[mode]]
name = "func"
sdc = ["constraints/brume_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brume_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# FRAME_COUNT carry past bit 16: 65,536 frames are about 20 s alone, beyond the main runs' budget
[[extra_bench]]
top = "brume_tb"
files = ["tb/brume_tb_fuse_bank.sv", "tb/brume_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=framecount"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and their chains are added after synthesis; the RTL ties the chain tails low"
