// Comparator tile: one 128-pixel strip of the line
//
// The tile passes the window bus and the configuration chain east and the
// credit chain west, one register per hop, and takes its own slice from the
// window bus into the datapath. Around the datapath it keeps the settings,
// the shift banks that feed the datapath's input, and the records and patch
// sums that leave on the credit chain.
module ddb_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // West edge
  input  logic [895:0] win_in,
  input  logic [35:0]  cfg_in,
  output logic         lnk_out_valid,
  output logic         lnk_out_kind,
  output logic [63:0]  lnk_out_data,
  input  logic [1:0]   lnk_out_credit,
  input  logic [3:0]   scan_in,

  // East edge
  output logic [895:0] win_out,
  output logic [35:0]  cfg_out,
  input  logic         lnk_in_valid,
  input  logic         lnk_in_kind,
  input  logic [63:0]  lnk_in_data,
  output logic [1:0]   lnk_in_credit,
  output logic [3:0]   scan_out
);

  logic [55:0]  slice;
  logic [3:0]   tile_index;
  logic         shift_enable;
  logic         record_enable;
  logic [127:0] shadow_thresholds;
  logic [127:0] thresholds;
  logic         result_valid;
  logic [1:0]   result_patch;
  logic [23:0]  result_data;
  logic [47:0]  shift;
  logic         apply_settings;
  logic [10:0]  sums_row;
  logic         sums_parity;
  logic         record_valid;
  logic [55:0]  record;
  logic         own_record_valid;
  logic [63:0]  own_record;
  logic         own_record_pop;
  logic         own_sum_valid;
  logic [63:0]  own_sum;
  logic         own_sum_pop;

  logic         pix_valid;
  logic [6:0]   pix_col;
  logic [6:0]   pix_flags;
  logic [7:0]   pix_die;
  logic [7:0]   pix_ref;
  logic [8:0]   pix_resid;
  logic [3:0]   pix_index;
  logic         row_done;
  logic         row_last;
  logic [539:0] row_sums;
  logic [47:0]  row_shift;

  // Window bus, rotated by one slice
  always_ff @(posedge clk) begin
    win_out <= {win_in[55:0], win_in[895:56]};
    slice <= win_in[55:0];
    if (!rst_n) begin
      for (int k = 0; k < 16; k++)
        win_out[56*k + 48] <= 1'b0;
      slice[48] <= 1'b0;
    end
  end

  // Scan chains are stitched after placement
  assign scan_out = 4'b0000;

  ddb_tile_cfg u_cfg (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cfg_in            (cfg_in),
    .cfg_out           (cfg_out),
    .apply_settings    (apply_settings),
    .tile_index        (tile_index),
    .shift_enable      (shift_enable),
    .record_enable     (record_enable),
    .shadow_thresholds (shadow_thresholds),
    .thresholds        (thresholds),
    .result_valid      (result_valid),
    .result_patch      (result_patch),
    .result_data       (result_data)
  );

  ddb_tile_shift_banks u_shift_banks (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .slice_flags  (slice[55:48]),
    .shift_enable (shift_enable),
    .result_valid (result_valid),
    .result_patch (result_patch),
    .result_data  (result_data),
    .shift        (shift)
  );

  ddb_tile_datapath u_datapath (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .slice     (slice),
    .shift     (shift),
    .pix_valid (pix_valid),
    .pix_col   (pix_col),
    .pix_flags (pix_flags),
    .pix_die   (pix_die),
    .pix_ref   (pix_ref),
    .pix_resid (pix_resid),
    .pix_index (pix_index),
    .row_done  (row_done),
    .row_last  (row_last),
    .row_sums  (row_sums),
    .row_shift (row_shift)
  );

  ddb_tile_records u_records (
    .clk               (clk),
    .rst_n             (rst_n),
    .tile_index        (tile_index),
    .shadow_thresholds (shadow_thresholds),
    .thresholds        (thresholds),
    .record_enable     (record_enable),
    .pix_valid         (pix_valid),
    .pix_col           (pix_col),
    .pix_flags         (pix_flags),
    .pix_die           (pix_die),
    .pix_ref           (pix_ref),
    .pix_resid         (pix_resid),
    .pix_index         (pix_index),
    .apply_settings    (apply_settings),
    .sums_row          (sums_row),
    .sums_parity       (sums_parity),
    .record_valid      (record_valid),
    .record            (record)
  );

  ddb_tile_record_fifo u_record_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .record_valid (record_valid),
    .record       (record),
    .pop          (own_record_pop),
    .not_empty    (own_record_valid),
    .head         (own_record)
  );

  ddb_tile_send_buffer u_send_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .tile_index  (tile_index),
    .row_done    (row_done),
    .row_last    (row_last),
    .row_sums    (row_sums),
    .row_shift   (row_shift),
    .sums_row    (sums_row),
    .sums_parity (sums_parity),
    .pop         (own_sum_pop),
    .word_valid  (own_sum_valid),
    .word        (own_sum)
  );

  ddb_tile_link u_link (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .lnk_in_valid     (lnk_in_valid),
    .lnk_in_kind      (lnk_in_kind),
    .lnk_in_data      (lnk_in_data),
    .lnk_in_credit    (lnk_in_credit),
    .lnk_out_valid    (lnk_out_valid),
    .lnk_out_kind     (lnk_out_kind),
    .lnk_out_data     (lnk_out_data),
    .lnk_out_credit   (lnk_out_credit),
    .own_sum_valid    (own_sum_valid),
    .own_sum          (own_sum),
    .own_sum_pop      (own_sum_pop),
    .own_record_valid (own_record_valid),
    .own_record       (own_record),
    .own_record_pop   (own_record_pop)
  );

endmodule
