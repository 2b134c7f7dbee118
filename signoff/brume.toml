# Brume-CFG base revision
include = ["signoff/brume.limits.toml", "signoff/coverage.toml", "signoff/logic.toml", "signoff/power.toml"]
design = "design.json"
# Each tool's time-out is four times the default: the block has about 67,000 placed cells and a 3.2 mm2 die.
patience = 4

# The flow's build folder; make signoff passes its own with -D flow=
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/brume.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and their chains are added after synthesis; the RTL ties the chain tails low"

# FRAME_COUNT carry past bit 16: 65,536 frames are about 20 s alone, beyond the main runs' budget
[[extra_bench]]
top = "brume_tb"
files = ["tb/brume_tb_fuse_bank.sv", "tb/brume_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=framecount"]

# Faults planted in a copy of the project, each caught by a check of its own
[[fault]]
patch = "tests/faults/fw_data_kept_idle.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sram_enable_in_test.patch"
command = "make pin-watch"
says = "pinwatch: FAIL"
