// Radix-4 Booth partial products, placed at their weights in WIDTH-bit rows
//
// Row k holds the multiplicand times digit k at bit 2k, with its sign bit inverted so
// that no sign extension is needed ("Evaluation of Arithmetic Circuits in Nanometric
// Technologies", section II.B). The +1 that completes a negated row goes into the free
// low bits of the next row, and the last one comes out on negative_last at weight
// 2^(2*DIGITS-2). The caller adds the constant -sum(2^(X_WIDTH+2k)) once per product.
module ddb_dp_booth_rows #(
  parameter int X_WIDTH = 9,
  parameter int DIGITS  = 5,
  parameter int WIDTH   = 18
) (
  input  logic [X_WIDTH-1:0]            multiplicand,
  input  logic [DIGITS-1:0]             negative,
  input  logic [DIGITS-1:0]             one,
  input  logic [DIGITS-1:0]             two,
  output logic [DIGITS-1:0][WIDTH-1:0]  rows,
  output logic                          negative_last
);

  localparam int SPAN = (WIDTH > X_WIDTH + 2 * DIGITS) ? WIDTH : X_WIDTH + 2 * DIGITS;

  logic [X_WIDTH:0] extended;

  assign extended = {multiplicand[X_WIDTH-1], multiplicand};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_row
    logic [X_WIDTH:0] magnitude;
    logic [X_WIDTH:0] product;
    logic [SPAN-1:0]  placed;
    logic [SPAN-1:0]  completion;

    assign magnitude = ({(X_WIDTH + 1){one[digit]}} & extended)
                     | ({(X_WIDTH + 1){two[digit]}} & {extended[X_WIDTH-1:0], 1'b0});
    assign product = magnitude ^ {(X_WIDTH + 1){negative[digit]}};
    assign placed = {{(SPAN - X_WIDTH - 1){1'b0}}, ~product[X_WIDTH], product[X_WIDTH-1:0]} << (2 * digit);

    if (digit == 0) begin : g_first
      assign completion = '0;
    end else begin : g_next
      assign completion = {{(SPAN - 1){1'b0}}, negative[digit-1]} << (2 * digit - 2);
    end

    assign rows[digit] = placed[WIDTH-1:0] | completion[WIDTH-1:0];
  end

  assign negative_last = negative[DIGITS-1];

endmodule
