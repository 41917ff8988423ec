{
  "top": "ddb_top",
  "files": [
    "build/ddb_top/r17_rtl/lib/*.sv",
    "build/ddb_top/r17_rtl/tile/*.sv",
    "build/ddb_top/r17_rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ddb_top_tb",
    "files": [
      "build/ddb_top/error_tb/ddb_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=offset +seed=2 +record=reset_transfer",
      "+test=storm +seed=3 +record=backlog",
      "+test=flush +seed=4 +record=high",
      "+test=vlines +seed=5 +record=toggle",
      "+test=swaths +seed=6",
      "+test=settings +seed=7 +record=random +ready_percent=50",
      "+test=core_reset +seed=8 +record=port_reset",
      "+test=fabric_reset +seed=9 +record=random +ready_percent=10 +then=ahb_reset,ahb_error_reset",
      "+test=min_resets +seed=10 +record=random +ready_percent=90",
      "+test=commit_sweep +seed=11",
      "+test=limits +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ddb_model.py",
  "macros": [
    "fakeram7_64x256",
    "ddb_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ddb_top.mk",
    "sdc": [
      "constraints/ddb_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": 134
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
