{
  "top": "fce",
  "files": [
    "rtl/fce_arith.sv",
    "rtl/fce_sync.sv",
    "rtl/fce_reset_sync.sv",
    "rtl/fce_clock_gate.sv",
    "rtl/fce_sram_256x64.sv",
    "rtl/fce_sram_256x32.sv",
    "rtl/fce_port_cfg.sv",
    "rtl/fce_regs.sv",
    "rtl/fce_intake.sv",
    "rtl/fce_banks.sv",
    "rtl/fce_lane.sv",
    "rtl/fce_slice_sum.sv",
    "rtl/fce_solver.sv",
    "rtl/fce_moments.sv",
    "rtl/fce_output.sv",
    "rtl/fce_control.sv",
    "rtl/fce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    }
  ],
  "bench": {
    "top": "fce_tb",
    "files": [
      "tb/fce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=extremes",
      "+test=reload",
      "+test=backpressure",
      "+test=framing",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=both_resets",
      "+test=settings",
      "+test=backpressure +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fce_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/fce_150_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
