{
  "top": "ddb_tile",
  "files": [
    "build/ddb_tile_r15/rtl/lib/ddb_clock_gate.sv",
    "build/ddb_tile_r15/rtl/tile/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ddb_tile_tb",
    "files": [
      "tb/ddb_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=flat +seed=1",
      "+test=edges +seed=2",
      "+test=seams +seed=3",
      "+test=results +seed=4",
      "+test=shortrow +seed=5",
      "+test=link +seed=6",
      "+test=reset +seed=7",
      "+test=stress +seed=8",
      "+test=controls +seed=9",
      "+test=overflow +seed=10"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ddb_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ddb_tile_r15.mk",
    "sdc": [
      "constraints/ddb_tile_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
