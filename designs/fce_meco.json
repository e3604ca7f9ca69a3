{
  "top": "fce",
  "files": [
    "build/meco/src/rtl/fce_arith.sv",
    "build/meco/src/rtl/fce_sync.sv",
    "build/meco/src/rtl/fce_reset_sync.sv",
    "build/meco/src/rtl/fce_clock_gate.sv",
    "build/meco/src/rtl/fce_sram_256x64.sv",
    "build/meco/src/rtl/fce_sram_256x32.sv",
    "build/meco/src/rtl/fce_port_cfg.sv",
    "build/meco/src/rtl/fce_regs.sv",
    "build/meco/src/rtl/fce_intake.sv",
    "build/meco/src/rtl/fce_banks.sv",
    "build/meco/src/rtl/fce_lane.sv",
    "build/meco/src/rtl/fce_slice_sum.sv",
    "build/meco/src/rtl/fce_solver.sv",
    "build/meco/src/rtl/fce_moments.sv",
    "build/meco/src/rtl/fce_output.sv",
    "build/meco/src/rtl/fce_control.sv",
    "build/meco/src/rtl/fce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.299,
      "target_ns": 7.299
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
      "build/meco/src/tb/fce_tb.sv"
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
      "+test=backpressure +seed=2",
      "+test=late"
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
      "constraints/fce_func.sdc"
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
