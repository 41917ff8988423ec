{
  "top": "ddb_tile",
  "files": [
    "rtl/lib/ddb_clock_gate.sv",
    "rtl/tile/ddb_dp_booth_encoder.sv",
    "rtl/tile/ddb_dp_booth_mul.sv",
    "rtl/tile/ddb_dp_booth_rows.sv",
    "rtl/tile/ddb_dp_csa.sv",
    "rtl/tile/ddb_dp_csa_tree.sv",
    "rtl/tile/ddb_dp_gradient.sv",
    "rtl/tile/ddb_dp_horizontal.sv",
    "rtl/tile/ddb_dp_keys_table.sv",
    "rtl/tile/ddb_dp_prefix_adder.sv",
    "rtl/tile/ddb_dp_sums.sv",
    "rtl/tile/ddb_dp_vertical.sv",
    "rtl/tile/ddb_tile.sv",
    "rtl/tile/ddb_tile_cfg.sv",
    "rtl/tile/ddb_tile_datapath.sv",
    "rtl/tile/ddb_tile_link.sv",
    "rtl/tile/ddb_tile_record_fifo.sv",
    "rtl/tile/ddb_tile_records.sv",
    "rtl/tile/ddb_tile_send_buffer.sv",
    "rtl/tile/ddb_tile_shift_banks.sv",
    "rtl/tile/ddb_tile_word_fifo.sv"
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
      "+test=stress +seed=8"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ddb_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ddb_tile.mk",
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
