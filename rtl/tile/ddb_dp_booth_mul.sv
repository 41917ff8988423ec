// Signed 9 x 9 radix-4 Booth multiplier, product registered in carry-save form
//
// The two rows are sign-safe modulo 2^WIDTH, so the accumulator takes them directly
// in the next stage and its prefix adder serves as the multiplier's final adder.
module ddb_dp_booth_mul #(
  parameter int WIDTH = 27
) (
  input  logic                  clk,
  input  logic [8:0]             multiplier,
  input  logic [8:0]             multiplicand,
  output logic [1:0][WIDTH-1:0]  product
);

  function automatic int correction(int digits);
    int total;
    total = 0;
    for (int digit = 0; digit < digits; digit++) begin
      total += 2 ** (9 + 2 * digit);
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] CORRECTION = WIDTH'(-correction(5));

  // Bits that partial product row k can set: the row itself and the +1 of row k - 1
  function automatic logic [WIDTH-1:0] row_mask(int digit);
    logic [WIDTH-1:0] mask;
    mask = '0;
    for (int bit_index = 2 * digit; bit_index <= 2 * digit + 9 && bit_index < WIDTH; bit_index++) begin
      mask[bit_index] = 1'b1;
    end
    if (digit > 0) begin
      mask[2*digit-2] = 1'b1;
    end
    return mask;
  endfunction

  localparam logic [5:0][WIDTH-1:0] HEAP_MASK = {WIDTH'(1 << 8), row_mask(4), row_mask(3),
                                                 row_mask(2), row_mask(1), row_mask(0)};
  localparam logic [5:0][WIDTH-1:0] HEAP_ONES = {CORRECTION, {5{WIDTH'(0)}}};

  logic [4:0] negative;
  logic [4:0] one;
  logic [4:0] two;

  ddb_dp_booth_encoder #(.DIGITS(5)) u_encode (
    .value    ({multiplier[8], multiplier}),
    .negative (negative),
    .one      (one),
    .two      (two)
  );

  logic [4:0][WIDTH-1:0] rows;
  logic                  last;

  ddb_dp_booth_rows #(.X_WIDTH(9), .DIGITS(5), .WIDTH(WIDTH)) u_rows (
    .multiplicand  (multiplicand),
    .negative      (negative),
    .one           (one),
    .two           (two),
    .rows          (rows),
    .negative_last (last)
  );

  ddb_dp_csa_tree #(
    .WIDTH      (WIDTH),
    .ROWS       (6),
    .OUT_ROWS   (2),
    .REGISTERED (1'b1),
    .ROW_MASK   (HEAP_MASK),
    .ROW_ONES   (HEAP_ONES)
  ) u_tree (
    .clk     (clk),
    .rows    ({CORRECTION | (WIDTH'(last) << 8), rows}),
    .reduced (product)
  );

endmodule
