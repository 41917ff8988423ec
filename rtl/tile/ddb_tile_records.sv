// Defect records at the datapath's pixel output
//
// Each pixel from the datapath is judged against the active threshold of its
// index as it is registered, and a defect becomes a record in the next cycle.
// The line number is counted here, at the pixel output, and the active
// settings are switched when the first pixel of a swath's first line comes
// out, since pixels of the previous swath's last line are still in the
// datapath when the new swath's first column enters.
module ddb_tile_records (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   tile_index,
  input  logic [127:0] shadow_thresholds,
  input  logic [127:0] thresholds,
  input  logic         record_enable,
  input  logic         pix_valid,
  input  logic [6:0]   pix_col,
  input  logic [6:0]   pix_flags,
  input  logic [7:0]   pix_die,
  input  logic [7:0]   pix_ref,
  input  logic [8:0]   pix_resid,
  input  logic [3:0]   pix_index,
  output logic         apply_settings,
  output logic [10:0]  sums_row,
  output logic         sums_parity,
  output logic         record_valid,
  output logic [55:0]  record
);

  logic        line_start;
  logic        line_end;
  logic [15:0] line;
  logic        pixel_valid;
  logic [6:0]  column;
  logic [7:0]  die;
  logic [7:0]  reference;
  logic [8:0]  residual;
  logic [3:0]  index;
  logic [7:0]  threshold;
  logic [8:0]  magnitude;
  logic        defect;

  // Line boundaries at the datapath output
  assign line_start = pix_valid && pix_col == 7'd0;
  assign line_end = pix_valid && pix_col == 7'd127;
  assign apply_settings = line_start && pix_flags[3];

  always_ff @(posedge clk) begin
    if (line_start)
      line <= pix_flags[3] ? 16'd0 : line + 16'd1;
  end

  // Patch row of the sums that complete next
  always_ff @(posedge clk) begin
    if (line_end) begin
      sums_row <= line[15:5];
      sums_parity <= pix_flags[5];
    end
  end

  // Pixel register
  always_ff @(posedge clk) begin
    if (!rst_n)
      pixel_valid <= 1'b0;
    else
      pixel_valid <= pix_valid;
  end

  always_ff @(posedge clk) begin
    column <= pix_col;
    die <= pix_die;
    reference <= pix_ref;
    residual <= pix_resid;
    index <= pix_index;
  end

  // Threshold comparison
  // The first pixel of a swath is judged with the shadow thresholds, which
  // become the active ones at the same edge.
  assign threshold = apply_settings ? shadow_thresholds[8*pix_index +: 8]
                                    : thresholds[8*pix_index +: 8];
  assign magnitude = pix_resid[8] ? -pix_resid : pix_resid;

  always_ff @(posedge clk)
    defect <= magnitude > {1'b0, threshold};

  assign record_valid = pixel_valid && record_enable && defect;
  assign record = {index, residual, reference, die, line, tile_index, column};

endmodule
