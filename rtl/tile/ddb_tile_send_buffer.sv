// Send buffer for the patch sums of one patch row
//
// At the end of every patch row but a swath's last, the four patches' sums,
// their applied shifts and the row tag are copied here in one cycle. The buffer
// then offers the twelve sum words in order, patch 0 word 0 first, and steps
// on each time the link takes one.
module ddb_tile_send_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   tile_index,
  input  logic         row_done,
  input  logic         row_last,
  input  logic [539:0] row_sums,
  input  logic [47:0]  row_shift,
  input  logic [10:0]  sums_row,
  input  logic         sums_parity,
  input  logic         pop,
  output logic         word_valid,
  output logic [63:0]  word
);

  logic         load;
  logic         storage_clock;
  logic [539:0] sums;
  logic [47:0]  shifts;
  logic [10:0]  row;
  logic         parity;
  logic         busy;
  logic [1:0]   patch;
  logic [1:0]   word_number;
  logic [134:0] patch_sums;
  logic [11:0]  patch_shift;
  logic [53:0]  payload;

  assign load = row_done && !row_last;

  // Storage
  ddb_clock_gate u_gate (
    .clk     (clk),
    .en      (load),
    .scan_en (scan_en),
    .gclk    (storage_clock)
  );

  always_ff @(posedge storage_clock) begin
    sums <= row_sums;
    shifts <= row_shift;
    row <= sums_row;
    parity <= sums_parity;
  end

  // Word sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      patch <= 2'd0;
      word_number <= 2'd0;
    end else if (load) begin
      busy <= 1'b1;
      patch <= 2'd0;
      word_number <= 2'd0;
    end else if (pop) begin
      if (word_number == 2'd2) begin
        word_number <= 2'd0;
        patch <= patch + 2'd1;
        if (patch == 2'd3)
          busy <= 1'b0;
      end else begin
        word_number <= word_number + 2'd1;
      end
    end
  end

  // Word format
  assign patch_sums = sums[135*patch +: 135];
  assign patch_shift = shifts[12*patch +: 12];

  always_comb begin
    case (word_number)
      2'd0:    payload = patch_sums[53:0];
      2'd1:    payload = patch_sums[107:54];
      default: payload = {3'b000, parity, row, patch_shift, patch_sums[134:108]};
    endcase
  end

  assign word_valid = busy;
  assign word = {word_number, tile_index, patch, 2'b00, payload};

  // Checks start once a reset has lasted 8 cycles. The state before it is
  // arbitrary, and at power-up the reset tree can pass shorter random pulses.
  logic [3:0] reset_cycles = 4'd0;

  always_ff @(posedge clk)
    if (rst_n === 1'b1 && !reset_cycles[3])
      reset_cycles <= 4'd0;
    else if (rst_n === 1'b0 && !reset_cycles[3])
      reset_cycles <= reset_cycles + 4'd1;

  // A copy must never find the previous row still being sent
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_cycles[3]) !(load && busy))
    else $error("send buffer: patch row copied while the previous one is still being sent");

endmodule
