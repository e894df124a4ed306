{
  "top": "pilchuck_sfn",
  "files": [
    "rtl/sfn_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/pilchuck_sfn.sv",
    "rtl/reset_sync.sv",
    "rtl/sfn_ahb.sv",
    "rtl/sfn_bridge_core.sv",
    "rtl/sfn_bridge_fabric.sv",
    "rtl/sfn_code_step.sv",
    "rtl/sfn_config.sv",
    "rtl/sfn_divider.sv",
    "rtl/sfn_dll.sv",
    "rtl/sfn_dll_pipe.sv",
    "rtl/sfn_frontend.sv",
    "rtl/sfn_history.sv",
    "rtl/sfn_lane.sv",
    "rtl/sfn_lane_eval.sv",
    "rtl/sfn_lane_weights.sv",
    "rtl/sfn_offset.sv",
    "rtl/sfn_regs.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.45,
      "target_ns": 6.45
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pilchuck_sfn_tb",
    "files": [
      "tb/ahb_checker.sv",
      "tb/stream_checker.sv",
      "tb/pilchuck_sfn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=start_all",
      "+test=track",
      "+test=carry +seed=3",
      "+test=muted +seed=4",
      "+test=irq +jitter +seed=5",
      "+test=wide +jitter +seed=7",
      "+test=restart",
      "+test=tswrap",
      "+test=resets +seed=1",
      "+test=resets +seed=2 +jitter",
      "+test=persist +seed=6"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/sfn_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/pilchuck_sfn.sdc"
    ]
  },
  "goal": {
    "figure": "sample_interval_cycles",
    "claimed": 21
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "DSP and Arithmetic Optimization"
    ]
  }
}
