// Shift banks of the tile's four patches
//
// Each patch has two banks, and patch row r applies bank r mod 2. The row is
// counted from the flags of the slice that enters the datapath, and it changes
// on the first column of a line, so the shift given with that column and the
// acceptance of a result both use the row that column belongs to. A result is
// written only for the row after the current one and only with the current
// swath's parity. All banks are cleared on a swath's first line.
module ddb_tile_shift_banks (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [55:48]  slice_flags,
  input  logic          shift_enable,
  input  logic          result_valid,
  input  logic [1:0]    result_patch,
  input  logic [23:0]   result_data,
  output logic [47:0]   shift
);

  logic        line_start;
  logic        swath_start;
  logic        row_start;
  logic [10:0] next_row;
  logic [10:0] row_after_next;
  logic        parity;
  logic        current_parity;
  logic        current_bank;
  logic        target_matches;
  logic        accept;
  logic [11:0] write_data;
  logic [11:0] bank [4][2];
  logic [1:0]  bank_clock [4];
  logic        use_banks;

  // Current row and swath
  // We keep the two rows that a result may target next instead of the current
  // row, so that no incrementer sits between the row and the bank enables.
  assign line_start = slice_flags[48] && slice_flags[49];
  assign swath_start = line_start && slice_flags[52];
  assign row_start = line_start && slice_flags[51];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_row <= 11'd1;
      row_after_next <= 11'd2;
    end else if (swath_start) begin
      next_row <= 11'd1;
      row_after_next <= 11'd2;
    end else if (row_start) begin
      next_row <= row_after_next;
      row_after_next <= row_after_next + 11'd1;
    end
  end

  always_comb begin
    current_bank = !next_row[0];
    target_matches = result_data[22:12] == next_row;
    if (swath_start) begin
      current_bank = 1'b0;
      target_matches = result_data[22:12] == 11'd1;
    end else if (row_start) begin
      current_bank = next_row[0];
      target_matches = result_data[22:12] == row_after_next;
    end
  end

  assign current_parity = slice_flags[48] ? slice_flags[54] : parity;

  always_ff @(posedge clk) begin
    if (!rst_n)
      parity <= 1'b0;
    else
      parity <= current_parity;
  end

  // Result acceptance
  assign accept = result_valid && result_data[23] == current_parity && target_matches;

  // Banks
  assign write_data = swath_start ? 12'd0 : result_data[11:0];

  for (genvar p = 0; p < 4; p++) begin : g_patch
    for (genvar b = 0; b < 2; b++) begin : g_bank
      ddb_clock_gate u_gate (
        .clk     (clk),
        .en      (swath_start || (accept && result_patch == 2'(p) && result_data[12] == 1'(b))),
        .scan_en (scan_en),
        .gclk    (bank_clock[p][b])
      );

      logic [11:0] value;

      always_ff @(posedge bank_clock[p][b])
        value <= write_data;

      assign bank[p][b] = value;
    end
  end

  // Applied shift
  // The banks are cleared one cycle after the first column of a swath, so the
  // whole first line is forced to zero and that column never sees the
  // previous swath's shifts.
  assign use_banks = shift_enable && !slice_flags[52];

  for (genvar p = 0; p < 4; p++) begin : g_shift
    assign shift[12*p +: 12] = use_banks ? bank[p][current_bank] : 12'd0;
  end

endmodule
