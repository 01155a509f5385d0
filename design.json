{
  "top": "wcb",
  "files": [
    "rtl/wcb_pkg.sv",
    "rtl/wcb.sv",
    "rtl/wcb_bist.sv",
    "rtl/wcb_clock_gate.sv",
    "rtl/wcb_egress.sv",
    "rtl/wcb_entry.sv",
    "rtl/wcb_ingress.sv",
    "rtl/wcb_lookup.sv",
    "rtl/wcb_match.sv",
    "rtl/wcb_order.sv",
    "rtl/wcb_reset_sync.sv",
    "rtl/wcb_sram.sv",
    "rtl/wcb_store.sv",
    "rtl/wcb_sync.sv",
    "rtl/wcb_tap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "tck",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wcb_tb",
    "files": [
      "tb/wcb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=merge",
      "+test=streams",
      "+test=lookups",
      "+test=hazards",
      "+test=capacity",
      "+test=reset",
      "+test=tap",
      "+test=bist",
      "+test=bist +macro_fault=u_data3",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/wcb_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/wcb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lines_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
