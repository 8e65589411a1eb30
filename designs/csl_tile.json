{
  "top": "csl_tile",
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
    "rtl/tile/csl_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "csl_tb",
    "files": [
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
      "rtl/top/csl_top.sv",
      "tb/csl_model_pkg.sv",
      "tb/csl_stim_pkg.sv",
      "tb/csl_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_tile_0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/csl_tile_func.sdc"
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