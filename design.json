{
  "top": "brume",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "cfg_clk", "period_ns": 16.666, "target_ns": 16.666},
    {"port": "hclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false},
    {"port": "hresetn", "active": "low", "sync": true}
  ],
  "bench": {"top": "brume_tb", "files": [], "inc": [], "data": ["tests/cases"], "seconds": 40, "plusargs": []},
  "spec": "doc/spec.rst",
  "model": "model/brume_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/brume_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
