# Brume-CFG base revision
include = ["signoff/brume.limits.toml", "signoff/coverage.toml", "signoff/logic.toml", "signoff/power.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/brume.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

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
