# Brume-CFG final revision
# The RTL is the base RTL with eco/final.patch applied by make final-rtl, which must run first.
include = ["signoff/brume.limits.toml", "signoff/coverage.toml", "signoff/logic.toml", "signoff/power.toml"]
design = "design_final.json"
# Each tool's time-out is four times the default, as for the base.
patience = 4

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
