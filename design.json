{
  "top": "ddb_top",
  "files": [
    "rtl/lib/ddb_clock_gate.sv",
    "rtl/lib/ddb_linebuf_ram.sv",
    "rtl/lib/ddb_sync.sv",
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
    "rtl/tile/ddb_tile_word_fifo.sv",
    "rtl/top/ddb_cfg_source.sv",
    "rtl/top/ddb_core_ctrl.sv",
    "rtl/top/ddb_linebuf.sv",
    "rtl/top/ddb_linebuf_bank.sv",
    "rtl/top/ddb_linebuf_port.sv",
    "rtl/top/ddb_linebuf_seq.sv",
    "rtl/top/ddb_linebuf_strip.sv",
    "rtl/top/ddb_merge.sv",
    "rtl/top/ddb_regs.sv",
    "rtl/top/ddb_reset_tree.sv",
    "rtl/top/ddb_settings_xfer.sv",
    "rtl/top/ddb_solver.sv",
    "rtl/top/ddb_solver_adder.sv",
    "rtl/top/ddb_solver_divider.sv",
    "rtl/top/ddb_solver_mult.sv",
    "rtl/top/ddb_status_xfer.sv",
    "rtl/top/ddb_top.sv"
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
      "tb/ddb_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=offset +seed=2",
      "+test=storm +seed=3",
      "+test=flush +seed=4",
      "+test=vlines +seed=5",
      "+test=swaths +seed=6",
      "+test=settings +seed=7",
      "+test=core_reset +seed=8",
      "+test=fabric_reset +seed=9",
      "+test=min_resets +seed=10 +verilator+rand+reset+2",
      "+test=commit_sweep +seed=11"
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
