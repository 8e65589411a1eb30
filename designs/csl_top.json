{
  "top": "csl_top",
  "files": [
    "rtl/common/csl_pkg.sv",
    "rtl/common/csl_clock_gate.sv",
    "rtl/tile/csl_dispatch.sv",
    "rtl/tile/csl_footprint.sv",
    "rtl/tile/csl_issue.sv",
    "rtl/tile/csl_l1_slice.sv",
    "rtl/tile/csl_match.sv",
    "rtl/tile/csl_quad_former.sv",
    "rtl/tile/csl_recompact.sv",
    "rtl/tile/csl_tile.sv",
    "rtl/top/csl_bank.sv",
    "rtl/top/csl_bank_group.sv",
    "rtl/top/csl_counters.sv",
    "rtl/top/csl_fill.sv",
    "rtl/top/csl_list_ram.sv",
    "rtl/top/csl_regs.sv",
    "rtl/top/csl_reset.sv",
    "rtl/top/csl_sched.sv",
    "rtl/top/csl_sched_column.sv",
    "rtl/top/csl_slot_state.sv",
    "rtl/top/csl_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "aclk",
      "period_ns": 1.6666,
      "target_ns": 1.6666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "csl_tb",
    "files": [
      "tb/csl_model_pkg.sv",
      "tb/csl_stim_pkg.sv",
      "tb/csl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=backpressure +seed=1",
      "+test=random +seed=2",
      "+test=uneven",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both +seed=3",
      "+test=axi",
      "+test=l1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/csl_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_32x46",
    "csl_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/csl_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fill_pixels_per_cycle",
    "claimed": 32.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}