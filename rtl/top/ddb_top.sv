// Tamalpais-DDB top: line buffers, solver, merge, registers and the tile row
module ddb_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  input  logic         die_valid,
  output logic         die_ready,
  input  logic [127:0] die_data,
  input  logic         die_sol,
  input  logic         die_sof,
  input  logic         die_eos,

  input  logic         ref_valid,
  output logic         ref_ready,
  input  logic [127:0] ref_data,
  input  logic         ref_sol,
  input  logic         ref_sof,
  input  logic         ref_eos,

  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [63:0]  rec_data,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  localparam int TILES = 16;

  // Resets
  logic [TILES-1:0] tile_rst_n;
  logic             linebuf_rst_n;
  logic             solver_rst_n;
  logic             merge_rst_n;
  logic             cfg_rst_n;
  logic             control_rst_n;
  logic [2:0]       port_rst_n;
  logic             fabric_reset_n;
  logic             fabric_reset_core_n;
  logic             core_reset_fabric_n;

  ddb_reset_tree u_reset_tree (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .fabric_clk          (fabric_clk),
    .fabric_rst_n        (fabric_rst_n),
    .tile_rst_n          (tile_rst_n),
    .linebuf_rst_n       (linebuf_rst_n),
    .solver_rst_n        (solver_rst_n),
    .merge_rst_n         (merge_rst_n),
    .cfg_rst_n           (cfg_rst_n),
    .control_rst_n       (control_rst_n),
    .port_rst_n          (port_rst_n),
    .fabric_reset_n      (fabric_reset_n),
    .fabric_reset_core_n (fabric_reset_core_n),
    .core_reset_fabric_n (core_reset_fabric_n)
  );

  // Registers
  logic         commit;
  logic [1:0]   committed_control;
  logic [31:0]  committed_det_min;
  logic [26:0]  committed_axis_min;
  logic [127:0] committed_thresholds;
  logic [7:0]   committed_generation;
  logic         settings_busy;
  logic         status_load;
  logic [31:0]  status_records;
  logic [31:0]  status_lost;
  logic [31:0]  status_lines;
  logic [31:0]  status_swaths;
  logic         status_ready;
  logic [7:0]   status_applied;

  ddb_regs u_regs (
    .clk                  (fabric_clk),
    .rst_n                (fabric_reset_n),
    .scan_en              (scan_en),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hwdata               (hwdata),
    .hready               (hready),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .hrdata               (hrdata),
    .commit               (commit),
    .committed_control    (committed_control),
    .committed_det_min    (committed_det_min),
    .committed_axis_min   (committed_axis_min),
    .committed_thresholds (committed_thresholds),
    .committed_generation (committed_generation),
    .busy                 (settings_busy),
    .core_reset_n         (core_reset_fabric_n),
    .status_load          (status_load),
    .status_records       (status_records),
    .status_lost          (status_lost),
    .status_lines         (status_lines),
    .status_swaths        (status_swaths),
    .status_ready         (status_ready),
    .status_applied       (status_applied)
  );

  // Settings crossing
  logic         replay_request;
  logic         capture_enable;
  logic         set_received;
  logic [1:0]   set_control;
  logic [31:0]  set_det_min;
  logic [26:0]  set_axis_min;
  logic [127:0] set_thresholds;
  logic [7:0]   set_generation;

  ddb_settings_xfer u_settings_xfer (
    .fabric_clk           (fabric_clk),
    .fabric_rst_n         (fabric_reset_n),
    .core_reset_fabric_n  (core_reset_fabric_n),
    .scan_en              (scan_en),
    .commit               (commit),
    .committed_control    (committed_control),
    .committed_det_min    (committed_det_min),
    .committed_axis_min   (committed_axis_min),
    .committed_thresholds (committed_thresholds),
    .committed_generation (committed_generation),
    .busy                 (settings_busy),
    .core_clk             (core_clk),
    .core_rst_n           (control_rst_n),
    .fabric_reset_core_n  (fabric_reset_core_n),
    .replay_request       (replay_request),
    .capture_enable       (capture_enable),
    .set_received         (set_received),
    .set_control          (set_control),
    .set_det_min          (set_det_min),
    .set_axis_min         (set_axis_min),
    .set_thresholds       (set_thresholds),
    .set_generation       (set_generation)
  );

  // Core control
  logic        enumerate;
  logic        send_start;
  logic        send_busy;
  logic        ports_open;
  logic        sweep_start;
  logic        sweep_swath_first;
  logic [31:0] det_min;
  logic [26:0] axis_min;
  logic [7:0]  applied;

  ddb_core_ctrl u_core_ctrl (
    .clk               (core_clk),
    .rst_n             (control_rst_n),
    .scan_en           (scan_en),
    .enumerate         (enumerate),
    .replay_request    (replay_request),
    .send_start        (send_start),
    .send_busy         (send_busy),
    .ports_open        (ports_open),
    .set_received      (set_received),
    .capture_enable    (capture_enable),
    .set_det_min       (set_det_min),
    .set_axis_min      (set_axis_min),
    .set_generation    (set_generation),
    .sweep_start       (sweep_start),
    .sweep_swath_first (sweep_swath_first),
    .det_min           (det_min),
    .axis_min          (axis_min),
    .applied           (applied)
  );

  // Counters and status crossing
  logic       record_taken;
  logic [7:0] record_lost;
  logic       line_sent;
  logic       swath_sent;

  ddb_status_xfer u_status_xfer (
    .core_clk            (core_clk),
    .core_rst_n          (control_rst_n),
    .fabric_reset_core_n (fabric_reset_core_n),
    .scan_en             (scan_en),
    .record_taken        (record_taken),
    .record_lost         (record_lost),
    .line_sent           (line_sent),
    .swath_sent          (swath_sent),
    .ready               (ports_open),
    .applied             (applied),
    .fabric_clk          (fabric_clk),
    .fabric_rst_n        (fabric_reset_n),
    .core_reset_fabric_n (core_reset_fabric_n),
    .status_load         (status_load),
    .status_records      (status_records),
    .status_lost         (status_lost),
    .status_lines        (status_lines),
    .status_swaths       (status_swaths),
    .status_ready        (status_ready),
    .status_applied      (status_applied)
  );

  // Line buffers
  logic [895:0] window [TILES+1];

  ddb_linebuf u_linebuf (
    .clk               (core_clk),
    .rst_n             (linebuf_rst_n),
    .port_rst_n        (port_rst_n[1:0]),
    .scan_en           (scan_en),
    .ports_open        (ports_open),
    .die_valid         (die_valid),
    .die_ready         (die_ready),
    .die_data          (die_data),
    .die_sol           (die_sol),
    .die_sof           (die_sof),
    .die_eos           (die_eos),
    .ref_valid         (ref_valid),
    .ref_ready         (ref_ready),
    .ref_data          (ref_data),
    .ref_sol           (ref_sol),
    .ref_sof           (ref_sof),
    .ref_eos           (ref_eos),
    .win_out           (window[0]),
    .sweep_start       (sweep_start),
    .sweep_swath_first (sweep_swath_first),
    .line_sent         (line_sent),
    .swath_sent        (swath_sent)
  );

  // Solver
  logic        sum_valid;
  logic        sum_ready;
  logic [63:0] sum_data;
  logic        res_valid;
  logic        res_ready;
  logic [35:0] res_word;

  ddb_solver u_solver (
    .clk       (core_clk),
    .rst_n     (solver_rst_n),
    .scan_en   (scan_en),
    .sum_valid (sum_valid),
    .sum_ready (sum_ready),
    .sum_data  (sum_data),
    .det_min   (det_min),
    .axis_min  (axis_min),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_word  (res_word)
  );

  // Configuration chain source
  logic [35:0] cfg [TILES+1];

  ddb_cfg_source u_cfg_source (
    .clk        (core_clk),
    .rst_n      (cfg_rst_n),
    .enumerate  (enumerate),
    .send_start (send_start),
    .control    (set_control),
    .thresholds (set_thresholds),
    .send_busy  (send_busy),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_word   (res_word),
    .cfg_out    (cfg[0])
  );

  // Record merge
  // Index j of the link arrays is tile j's westward output; index TILES is the
  // inactive input of tile 15.
  logic        link_valid [TILES+1];
  logic        link_kind [TILES+1];
  logic [63:0] link_data [TILES+1];
  logic [1:0]  link_credit [TILES+1];

  assign link_valid[TILES] = 1'b0;
  assign link_kind[TILES] = 1'b0;
  assign link_data[TILES] = 64'd0;

  ddb_merge u_merge (
    .clk          (core_clk),
    .rst_n        (merge_rst_n),
    .port_rst_n   (port_rst_n[2]),
    .scan_en      (scan_en),
    .lnk_valid    (link_valid[0]),
    .lnk_kind     (link_kind[0]),
    .lnk_data     (link_data[0]),
    .lnk_credit   (link_credit[0]),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_data     (rec_data),
    .sum_valid    (sum_valid),
    .sum_ready    (sum_ready),
    .sum_data     (sum_data),
    .record_taken (record_taken),
    .record_lost  (record_lost)
  );

  // Tile row
  logic [3:0] scan_chain [TILES+1];

  assign scan_chain[0] = scan_in[3:0];

  ddb_tile u_tile_0 (
    .clk            (core_clk),
    .rst_n          (tile_rst_n[0]),
    .scan_en        (scan_en),
    .win_in         (window[0]),
    .win_out        (window[1]),
    .cfg_in         (cfg[0]),
    .cfg_out        (cfg[1]),
    .lnk_out_valid  (link_valid[0]),
    .lnk_out_kind   (link_kind[0]),
    .lnk_out_data   (link_data[0]),
    .lnk_out_credit (link_credit[0]),
    .lnk_in_valid   (link_valid[1]),
    .lnk_in_kind    (link_kind[1]),
    .lnk_in_data    (link_data[1]),
    .lnk_in_credit  (link_credit[1]),
    .scan_in        (scan_chain[0]),
    .scan_out       (scan_chain[1])
  );

  ddb_tile u_tile_1 (
    .clk            (core_clk),
    .rst_n          (tile_rst_n[1]),
    .scan_en        (scan_en),
    .win_in         (window[1]),
    .win_out        (window[2]),
    .cfg_in         (cfg[1]),
    .cfg_out        (cfg[2]),
    .lnk_out_valid  (link_valid[1]),
    .lnk_out_kind   (link_kind[1]),
    .lnk_out_data   (link_data[1]),
    .lnk_out_credit (link_credit[1]),
    .lnk_in_valid   (link_valid[2]),
    .lnk_in_kind    (link_kind[2]),
    .lnk_in_data    (link_data[2]),
    .lnk_in_credit  (link_credit[2]),
    .scan_in        (scan_chain[1]),
    .scan_out       (scan_chain[2])
  );

  ddb_tile u_tile_2 (
    .clk            (core_clk),
    .rst_n          (tile_rst_n[2]),
    .scan_en        (scan_en),
    .win_in         (window[2]),
    .win_out        (window[3]),
    .cfg_in         (cfg[2]),
    .cfg_out        (cfg[3]),
    .lnk_out_valid  (link_valid[2]),
    .lnk_out_kind   (link_kind[2]),
    .lnk_out_data   (link_data[2]),
    .lnk_out_credit (link_credit[2]),
    .lnk_in_valid   (link_valid[3]),
    .lnk_in_kind    (link_kind[3]),
    .lnk_in_data    (link_data[3]),
    .lnk_in_credit  (link_credit[3]),
    .scan_in        (scan_chain[2]),
    .scan_out       (scan_chain[3])
  );

  ddb_tile u_tile_3 (
    .clk            (core_clk),
    .rst_n          (tile_rst_n[3]),
    .scan_en        (scan_en),
    .win_in         (window[3]),
    .win_out        (window[4]),
    .cfg_in         (cfg[3]),
    .cfg_out        (cfg[4]),
    .lnk_out_valid  (link_valid[3]),
    .lnk_out_kind   (link_kind[3]),
    .lnk_out_data   (link_data[3]),
    .lnk_out_credit (link_credit[3]),
    .lnk_in_valid   (link_valid[4]),
    .lnk_in_kind    (link_kind[4]),
    .lnk_in_data    (link_data[4]),
    .lnk_in_credit  (link_credit[4]),
    .scan_in        (scan_chain[3]),
    .scan_out       (scan_chain[4])
  );

  ddb_tile u_tile_4 (
    .clk            (core_clk),
    .rst_n          (tile_rst_n[4]),
    .scan_en        (scan_en),
    .win_in         (window[4]),
    .win_out        (window[5]),
    .cfg_in         (cfg[4]),
    .cfg_out        (cfg[5]),
    .lnk_out_valid  (link_valid[4]),
    .lnk_out_kind   (link_kind[4]),
    .lnk_out_data   (link_data[4]),
    .lnk_out_credit (link_credit[4]),
    .lnk_in_valid   (link_valid[5]),
    .lnk_in_kind    (link_kind[5]),
    .lnk_in_data    (link_data[5]),
    .lnk_in_credit  (link_credit[5]),
    .scan_in        (scan_chain[4]),
    .scan_out       (scan_chain[5])
  );

  ddb_tile u_tile_5 (
    .clk            (core_clk),
    .rst_n          (tile_rst_n[5]),
    .scan_en        (scan_en),
    .win_in         (window[5]),
    .win_out        (window[6]),
    .cfg_in         (cfg[5]),
    .cfg_out        (cfg[6]),
    .lnk_out_valid  (link_valid[5]),
    .lnk_out_kind   (link_kind[5]),
    .lnk_out_data   (link_data[5]),
    .lnk_out_credit (link_credit[5]),
    .lnk_in_valid   (link_valid[6]),
    .lnk_in_kind    (link_kind[6]),
    .lnk_in_data    (link_data[6]),
    .lnk_in_credit  (link_credit[6]),
    .scan_in        (scan_chain[5]),
    .scan_out       (scan_chain[6])
  );

  ddb_tile u_tile_6 (
    .clk            (core_clk),
    .rst_n          (tile_rst_n[6]),
    .scan_en        (scan_en),
    .win_in         (window[6]),
    .win_out        (window[7]),
    .cfg_in         (cfg[6]),
    .cfg_out        (cfg[7]),
    .lnk_out_valid  (link_valid[6]),
    .lnk_out_kind   (link_kind[6]),
    .lnk_out_data   (link_data[6]),
    .lnk_out_credit (link_credit[6]),
    .lnk_in_valid   (link_valid[7]),
    .lnk_in_kind    (link_kind[7]),
    .lnk_in_data    (link_data[7]),
    .lnk_in_credit  (link_credit[7]),
    .scan_in        (scan_chain[6]),
    .scan_out       (scan_chain[7])
  );

  ddb_tile u_tile_7 (
    .clk            (core_clk),
    .rst_n          (tile_rst_n[7]),
    .scan_en        (scan_en),
    .win_in         (window[7]),
    .win_out        (window[8]),
    .cfg_in         (cfg[7]),
    .cfg_out        (cfg[8]),
    .lnk_out_valid  (link_valid[7]),
    .lnk_out_kind   (link_kind[7]),
    .lnk_out_data   (link_data[7]),
    .lnk_out_credit (link_credit[7]),
    .lnk_in_valid   (link_valid[8]),
    .lnk_in_kind    (link_kind[8]),
    .lnk_in_data    (link_data[8]),
    .lnk_in_credit  (link_credit[8]),
    .scan_in        (scan_chain[7]),
    .scan_out       (scan_chain[8])
  );

  ddb_tile u_tile_8 (
    .clk            (core_clk),
    .rst_n          (tile_rst_n[8]),
    .scan_en        (scan_en),
    .win_in         (window[8]),
    .win_out        (window[9]),
    .cfg_in         (cfg[8]),
    .cfg_out        (cfg[9]),
    .lnk_out_valid  (link_valid[8]),
    .lnk_out_kind   (link_kind[8]),
    .lnk_out_data   (link_data[8]),
    .lnk_out_credit (link_credit[8]),
    .lnk_in_valid   (link_valid[9]),
    .lnk_in_kind    (link_kind[9]),
    .lnk_in_data    (link_data[9]),
    .lnk_in_credit  (link_credit[9]),
    .scan_in        (scan_chain[8]),
    .scan_out       (scan_chain[9])
  );

  ddb_tile u_tile_9 (
    .clk            (core_clk),
    .rst_n          (tile_rst_n[9]),
    .scan_en        (scan_en),
    .win_in         (window[9]),
    .win_out        (window[10]),
    .cfg_in         (cfg[9]),
    .cfg_out        (cfg[10]),
    .lnk_out_valid  (link_valid[9]),
    .lnk_out_kind   (link_kind[9]),
    .lnk_out_data   (link_data[9]),
    .lnk_out_credit (link_credit[9]),
    .lnk_in_valid   (link_valid[10]),
    .lnk_in_kind    (link_kind[10]),
    .lnk_in_data    (link_data[10]),
    .lnk_in_credit  (link_credit[10]),
    .scan_in        (scan_chain[9]),
    .scan_out       (scan_chain[10])
  );

  ddb_tile u_tile_10 (
    .clk            (core_clk),
    .rst_n          (tile_rst_n[10]),
    .scan_en        (scan_en),
    .win_in         (window[10]),
    .win_out        (window[11]),
    .cfg_in         (cfg[10]),
    .cfg_out        (cfg[11]),
    .lnk_out_valid  (link_valid[10]),
    .lnk_out_kind   (link_kind[10]),
    .lnk_out_data   (link_data[10]),
    .lnk_out_credit (link_credit[10]),
    .lnk_in_valid   (link_valid[11]),
    .lnk_in_kind    (link_kind[11]),
    .lnk_in_data    (link_data[11]),
    .lnk_in_credit  (link_credit[11]),
    .scan_in        (scan_chain[10]),
    .scan_out       (scan_chain[11])
  );

  ddb_tile u_tile_11 (
    .clk            (core_clk),
    .rst_n          (tile_rst_n[11]),
    .scan_en        (scan_en),
    .win_in         (window[11]),
    .win_out        (window[12]),
    .cfg_in         (cfg[11]),
    .cfg_out        (cfg[12]),
    .lnk_out_valid  (link_valid[11]),
    .lnk_out_kind   (link_kind[11]),
    .lnk_out_data   (link_data[11]),
    .lnk_out_credit (link_credit[11]),
    .lnk_in_valid   (link_valid[12]),
    .lnk_in_kind    (link_kind[12]),
    .lnk_in_data    (link_data[12]),
    .lnk_in_credit  (link_credit[12]),
    .scan_in        (scan_chain[11]),
    .scan_out       (scan_chain[12])
  );

  ddb_tile u_tile_12 (
    .clk            (core_clk),
    .rst_n          (tile_rst_n[12]),
    .scan_en        (scan_en),
    .win_in         (window[12]),
    .win_out        (window[13]),
    .cfg_in         (cfg[12]),
    .cfg_out        (cfg[13]),
    .lnk_out_valid  (link_valid[12]),
    .lnk_out_kind   (link_kind[12]),
    .lnk_out_data   (link_data[12]),
    .lnk_out_credit (link_credit[12]),
    .lnk_in_valid   (link_valid[13]),
    .lnk_in_kind    (link_kind[13]),
    .lnk_in_data    (link_data[13]),
    .lnk_in_credit  (link_credit[13]),
    .scan_in        (scan_chain[12]),
    .scan_out       (scan_chain[13])
  );

  ddb_tile u_tile_13 (
    .clk            (core_clk),
    .rst_n          (tile_rst_n[13]),
    .scan_en        (scan_en),
    .win_in         (window[13]),
    .win_out        (window[14]),
    .cfg_in         (cfg[13]),
    .cfg_out        (cfg[14]),
    .lnk_out_valid  (link_valid[13]),
    .lnk_out_kind   (link_kind[13]),
    .lnk_out_data   (link_data[13]),
    .lnk_out_credit (link_credit[13]),
    .lnk_in_valid   (link_valid[14]),
    .lnk_in_kind    (link_kind[14]),
    .lnk_in_data    (link_data[14]),
    .lnk_in_credit  (link_credit[14]),
    .scan_in        (scan_chain[13]),
    .scan_out       (scan_chain[14])
  );

  ddb_tile u_tile_14 (
    .clk            (core_clk),
    .rst_n          (tile_rst_n[14]),
    .scan_en        (scan_en),
    .win_in         (window[14]),
    .win_out        (window[15]),
    .cfg_in         (cfg[14]),
    .cfg_out        (cfg[15]),
    .lnk_out_valid  (link_valid[14]),
    .lnk_out_kind   (link_kind[14]),
    .lnk_out_data   (link_data[14]),
    .lnk_out_credit (link_credit[14]),
    .lnk_in_valid   (link_valid[15]),
    .lnk_in_kind    (link_kind[15]),
    .lnk_in_data    (link_data[15]),
    .lnk_in_credit  (link_credit[15]),
    .scan_in        (scan_chain[14]),
    .scan_out       (scan_chain[15])
  );

  ddb_tile u_tile_15 (
    .clk            (core_clk),
    .rst_n          (tile_rst_n[15]),
    .scan_en        (scan_en),
    .win_in         (window[15]),
    .win_out        (window[16]),
    .cfg_in         (cfg[15]),
    .cfg_out        (cfg[16]),
    .lnk_out_valid  (link_valid[15]),
    .lnk_out_kind   (link_kind[15]),
    .lnk_out_data   (link_data[15]),
    .lnk_out_credit (link_credit[15]),
    .lnk_in_valid   (link_valid[16]),
    .lnk_in_kind    (link_kind[16]),
    .lnk_in_data    (link_data[16]),
    .lnk_in_credit  (link_credit[16]),
    .scan_in        (scan_chain[15]),
    .scan_out       (scan_chain[16])
  );

  // The top's own chains are stitched after placement.
  assign scan_out = {8'd0, scan_chain[TILES]};

endmodule
