{
  "top": "brume",
  "files": [
    "rtl/brume.sv",
    "rtl/brume_aes_engine.sv",
    "rtl/brume_aes_sbox.sv",
    "rtl/brume_cfg_fifo.sv",
    "rtl/brume_clock_gate.sv",
    "rtl/brume_control_sync.sv",
    "rtl/brume_counters.sv",
    "rtl/brume_frame_writer.sv",
    "rtl/brume_ghash.sv",
    "rtl/brume_input.sv",
    "rtl/brume_input_handshake.sv",
    "rtl/brume_input_sequencer.sv",
    "rtl/brume_key_loader.sv",
    "rtl/brume_keystream.sv",
    "rtl/brume_regs.sv",
    "rtl/brume_reset_sync.sv",
    "rtl/brume_slots.sv",
    "rtl/brume_sram_256x32.sv",
    "rtl/brume_sram_512x64.sv",
    "rtl/brume_staging.sv",
    "rtl/brume_sync.sv",
    "rtl/brume_tag.sv",
    "rtl/brume_test_control.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "cfg_clk",
      "period_ns": 16.666,
      "target_ns": 16.666
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "brume_tb",
    "files": [
      "tb/brume_tb_fuse_bank.sv",
      "tb/brume_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=tagfail",
      "+test=backpressure",
      "+test=badheader",
      "+test=startup",
      "+test=resetalone",
      "+test=resetmin +seed=1",
      "+test=resetmin +seed=2",
      "+test=resetsweep",
      "+test=ahb",
      "+test=scan",
      "+test=fastcfg"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/brume_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/brume_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
