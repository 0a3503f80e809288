{
  "top": "ats_checker",
  "files": [
    "build/compact/src/rtl/ats_clock_gate.v",
    "build/compact/src/rtl/ats_sram_256x128.v",
    "build/compact/src/rtl/ats_sram_256x64.v",
    "build/compact/src/rtl/ats_sram_32x46.v",
    "build/compact/src/rtl/ats_rf_32x46.v",
    "build/compact/src/rtl/ats_way_pair.v",
    "build/compact/src/rtl/ats_ingress.v",
    "build/compact/src/rtl/ats_lookup.v",
    "build/compact/src/rtl/ats_hold_queue.v",
    "build/compact/src/rtl/ats_fill.v",
    "build/compact/src/rtl/ats_sweep.v",
    "build/compact/src/rtl/ats_egress.v",
    "build/compact/src/rtl/ats_drain.v",
    "build/compact/src/rtl/ats_overlap.v",
    "build/compact/src/rtl/ats_inv_tracker.v",
    "build/compact/src/rtl/ats_regs.v",
    "build/compact/src/rtl/ats_checker.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ats_checker_tb",
    "files": [
      "build/compact/src/model/ats_model_pkg.sv",
      "build/compact/src/tb/ats_tb_pkg.sv",
      "build/compact/src/tb/ats_checker_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=invalidate",
      "+test=poison",
      "+test=backpressure",
      "+test=registers",
      "+test=reset",
      "+test=review",
      "+test=rules"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/compact/src/model/ats_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram_32x46",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_compact.mk",
    "sdc": [
      "constraints/func_compact.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_mps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
