// Horizontal bicubic pass over a window of six vertical results
//
// Every valid column pushes its two vertical results (unit A with its own patch's dy,
// unit B with the nearer neighbour's) into a six-column window. For each output pixel
// the four taps pick their columns by the whole part of dx and take unit B's result
// where the column lies in another patch, so all four carry the pixel's own dy. The
// Keys products are built as in the vertical pass, with 32768 added for the rounding.
module ddb_dp_horizontal (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              column_valid,
  input  logic [17:0]       vertical_a,
  input  logic [17:0]       vertical_b,
  input  logic [1:0]        shift_whole,
  input  logic [3:0]        phase,
  input  logic [5:0]        use_b,
  output logic [9:0]        level
);

  localparam int WIDTH = 26;
  localparam int STAGE_ROWS = 6;

  function automatic int correction(int digits);
    int total;
    total = 0;
    for (int digit = 0; digit < digits; digit++) begin
      total += 2 ** (18 + 2 * digit);
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] CORRECTION = WIDTH'(2 ** 15 - 2 * correction(3) - 2 * correction(5));

  // Bits that partial product row k can set: the row itself and the +1 of row k - 1
  function automatic logic [WIDTH-1:0] row_mask(int digit);
    logic [WIDTH-1:0] mask;
    mask = '0;
    for (int bit_index = 2 * digit; bit_index <= 2 * digit + 18 && bit_index < WIDTH; bit_index++) begin
      mask[bit_index] = 1'b1;
    end
    if (digit > 0) begin
      mask[2*digit-2] = 1'b1;
    end
    return mask;
  endfunction

  // Column window, newest at position 0
  logic       window_clk;
  logic [5:0][17:0] window_a;
  logic [5:0][17:0] window_b;

  ddb_clock_gate u_window_gate (
    .clk     (clk),
    .en      (column_valid),
    .scan_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_a <= {window_a[4:0], vertical_a};
    window_b <= {window_b[4:0], vertical_b};
  end

  // Tap selection
  logic [5:0][17:0] column;
  logic [3:0][17:0] tap_value;

  for (genvar position = 0; position < 6; position++) begin : g_column
    assign column[position] = use_b[position] ? window_b[position] : window_a[position];
  end

  for (genvar tap = 0; tap < 4; tap++) begin : g_tap
    always_comb begin
      case (shift_whole)
        2'b11:   tap_value[tap] = column[5-tap];
        2'b00:   tap_value[tap] = column[4-tap];
        default: tap_value[tap] = column[3-tap];
      endcase
    end
  end

  // Coefficients and Booth digits
  logic [5:0] tap0;
  logic [9:0] tap1;
  logic [9:0] tap2;
  logic [5:0] tap3;

  ddb_dp_keys_table u_table (
    .phase (phase),
    .tap0  (tap0),
    .tap1  (tap1),
    .tap2  (tap2),
    .tap3  (tap3)
  );

  logic [2:0] negative0, one0, two0;
  logic [4:0] negative1, one1, two1;
  logic [4:0] negative2, one2, two2;
  logic [2:0] negative3, one3, two3;

  ddb_dp_booth_encoder #(.DIGITS(3)) u_encode0 (.value(tap0), .negative(negative0), .one(one0), .two(two0));
  ddb_dp_booth_encoder #(.DIGITS(5)) u_encode1 (.value(tap1), .negative(negative1), .one(one1), .two(two1));
  ddb_dp_booth_encoder #(.DIGITS(5)) u_encode2 (.value(tap2), .negative(negative2), .one(one2), .two(two2));
  ddb_dp_booth_encoder #(.DIGITS(3)) u_encode3 (.value(tap3), .negative(negative3), .one(one3), .two(two3));

  // Partial products
  logic [2:0][WIDTH-1:0] rows0;
  logic [4:0][WIDTH-1:0] rows1;
  logic [4:0][WIDTH-1:0] rows2;
  logic [2:0][WIDTH-1:0] rows3;
  logic                  last0;
  logic                  last1;
  logic                  last2;
  logic                  last3;

  ddb_dp_booth_rows #(.X_WIDTH(18), .DIGITS(3), .WIDTH(WIDTH)) u_rows0 (
    .multiplicand  (tap_value[0]),
    .negative      (negative0),
    .one           (one0),
    .two           (two0),
    .rows          (rows0),
    .negative_last (last0)
  );

  ddb_dp_booth_rows #(.X_WIDTH(18), .DIGITS(5), .WIDTH(WIDTH)) u_rows1 (
    .multiplicand  (tap_value[1]),
    .negative      (negative1),
    .one           (one1),
    .two           (two1),
    .rows          (rows1),
    .negative_last (last1)
  );

  ddb_dp_booth_rows #(.X_WIDTH(18), .DIGITS(5), .WIDTH(WIDTH)) u_rows2 (
    .multiplicand  (tap_value[2]),
    .negative      (negative2),
    .one           (one2),
    .two           (two2),
    .rows          (rows2),
    .negative_last (last2)
  );

  ddb_dp_booth_rows #(.X_WIDTH(18), .DIGITS(3), .WIDTH(WIDTH)) u_rows3 (
    .multiplicand  (tap_value[3]),
    .negative      (negative3),
    .one           (one3),
    .two           (two3),
    .rows          (rows3),
    .negative_last (last3)
  );

  logic [WIDTH-1:0] extra_a;
  logic [WIDTH-1:0] extra_b;

  assign extra_a = CORRECTION | (WIDTH'(last0) << 4) | (WIDTH'(last1) << 8);
  assign extra_b = (WIDTH'(last3) << 4) | (WIDTH'(last2) << 8);

  // First stage of the tree, rows in order of weight
  localparam logic [WIDTH-1:0] EXTRA_MASK = WIDTH'((1 << 4) | (1 << 8));
  localparam logic [17:0][WIDTH-1:0] HEAP_MASK = {EXTRA_MASK, EXTRA_MASK,
                                                  row_mask(4), row_mask(4), row_mask(3), row_mask(3),
                                                  row_mask(2), row_mask(2), row_mask(2), row_mask(2),
                                                  row_mask(1), row_mask(1), row_mask(1), row_mask(1),
                                                  row_mask(0), row_mask(0), row_mask(0), row_mask(0)};
  localparam logic [17:0][WIDTH-1:0] HEAP_ONES = {WIDTH'(0), CORRECTION, {16{WIDTH'(0)}}};

  logic [17:0][WIDTH-1:0] heap;
  logic [STAGE_ROWS-1:0][WIDTH-1:0] partial_q;

  assign heap = {extra_b, extra_a,
                 rows2[4], rows1[4], rows2[3], rows1[3],
                 rows3[2], rows2[2], rows1[2], rows0[2],
                 rows3[1], rows2[1], rows1[1], rows0[1],
                 rows3[0], rows2[0], rows1[0], rows0[0]};

  ddb_dp_csa_tree #(
    .WIDTH      (WIDTH),
    .ROWS       (18),
    .OUT_ROWS   (STAGE_ROWS),
    .REGISTERED (1'b1),
    .ROW_MASK   (HEAP_MASK),
    .ROW_ONES   (HEAP_ONES)
  ) u_tree_first (
    .clk     (clk),
    .rows    (heap),
    .reduced (partial_q)
  );

  // Second stage
  logic [1:0][WIDTH-1:0] pair;
  logic [WIDTH-1:0]      sum;

  ddb_dp_csa_tree #(.WIDTH(WIDTH), .ROWS(STAGE_ROWS), .OUT_ROWS(2)) u_tree_second (
    .clk     (clk),
    .rows    (partial_q),
    .reduced (pair)
  );

  ddb_dp_prefix_adder #(.WIDTH(WIDTH)) u_adder (
    .a   (pair[0]),
    .b   (pair[1]),
    .sum (sum)
  );

  assign level = sum[25:16];

endmodule
