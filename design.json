{
  "top": "ats_checker",
  "files": [
    "rtl/ats_clock_gate.v",
    "rtl/ats_sram_256x128.v",
    "rtl/ats_sram_256x64.v",
    "rtl/ats_sram_32x46.v",
    "rtl/ats_rf_32x46.v",
    "rtl/ats_way_pair.v",
    "rtl/ats_ingress.v",
    "rtl/ats_lookup.v",
    "rtl/ats_hold_queue.v",
    "rtl/ats_fill.v",
    "rtl/ats_sweep.v",
    "rtl/ats_egress.v",
    "rtl/ats_drain.v",
    "rtl/ats_overlap.v",
    "rtl/ats_inv_tracker.v",
    "rtl/ats_regs.v",
    "rtl/ats_checker.v"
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
      "model/ats_model_pkg.sv",
      "tb/ats_tb_pkg.sv",
      "tb/ats_checker_tb.sv"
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
  "model": "model/ats_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram_32x46",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
