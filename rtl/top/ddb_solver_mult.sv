// Two-stage 27 x 27 signed multiplier that can subtract its product from the previous
// result. Operands are registered as the multiplicand and the multiplier's radix-4 Booth
// digits. Stage 1 selects the 14 partial products and reduces them, with the previous
// result as a 16th row when a difference is asked for, to three rows by 4:2 and 3:2
// compressors. Stage 2 compresses those to two and resolves the carry with a Sklansky
// prefix adder. A difference must be issued two cycles after its first product, so that
// the first product is in the result register during the second one's stage 1. Booth
// recoding and the partial products follow "Evaluation of Arithmetic Circuits in
// Nanometric Technologies", section II.B (multipliers).
module ddb_solver_mult (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        issue,
  input  logic        difference,
  input  logic [26:0] multiplicand,
  input  logic [26:0] multiplier,
  output logic [54:0] result
);

  localparam int DIGITS = 14;

  // Each row's sign bit is inverted and 2^(28 + 2i) taken off once for all rows
  // (-(2^28 + 2^30 + ... + 2^54) modulo 2^55), so no row needs sign extension
  localparam logic [54:0] SIGN_CORRECTION = 55'h2A_AAAA_B000_0000;

  logic [28:0] multiplier_extended;
  logic [DIGITS-1:0] next_one;
  logic [DIGITS-1:0] next_two;
  logic [DIGITS-1:0] next_negate;
  logic        operand_gclk;
  logic        operand_valid;
  logic [26:0] operand;
  logic [DIGITS-1:0] digit_one;
  logic [DIGITS-1:0] digit_two;
  logic [DIGITS-1:0] digit_negate;
  logic        operand_difference;
  logic [28:0] multiplicand_once;
  logic [28:0] multiplicand_twice;
  logic [28:0] selected [DIGITS];
  logic [54:0] rows [DIGITS+2];
  logic [54:0] level1 [8];
  logic [54:0] level2 [4];
  logic [54:0] level3 [3];
  logic        stage_gclk;
  logic        stage_valid;
  logic [54:0] stage_rows [3];
  logic [54:0] final_sum;
  logic [54:0] final_carry;
  logic [54:0] product;
  logic        result_gclk;

  function automatic logic [54:0] majority(input logic [54:0] a, input logic [54:0] b, input logic [54:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // Booth digits, recoded ahead of the operand register
  assign multiplier_extended = {multiplier[26], multiplier, 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : g_recode
    logic high;
    logic middle;
    logic low;

    assign high = multiplier_extended[2*i+2];
    assign middle = multiplier_extended[2*i+1];
    assign low = multiplier_extended[2*i];
    assign next_one[i] = middle ^ low;
    assign next_two[i] = (high & ~middle & ~low) | (~high & middle & low);
    assign next_negate[i] = high ^ difference;
  end

  ddb_clock_gate u_operand_gate (
    .clk     (clk),
    .en      (issue),
    .scan_en (scan_en),
    .gclk    (operand_gclk)
  );

  always_ff @(posedge operand_gclk) begin
    operand <= multiplicand;
    digit_one <= next_one;
    digit_two <= next_two;
    digit_negate <= next_negate;
    operand_difference <= difference;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      operand_valid <= issue;
      stage_valid <= operand_valid;
    end
  end

  // Partial product rows
  assign multiplicand_once = {{2{operand[26]}}, operand};
  assign multiplicand_twice = {operand[26], operand, 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : g_row
    logic [28:0] inverted;

    assign selected[i] = ({29{digit_one[i]}} & multiplicand_once) | ({29{digit_two[i]}} & multiplicand_twice);
    assign inverted = selected[i] ^ {29{digit_negate[i]}};
    assign rows[i] = 55'({~inverted[28], inverted[27:0]}) << (2 * i);
  end

  // The negate bits complete each row's two's complement
  always_comb begin
    rows[DIGITS] = SIGN_CORRECTION;
    for (int i = 0; i < DIGITS; i++) begin
      rows[DIGITS][2*i] = digit_negate[i];
    end
  end

  assign rows[DIGITS+1] = operand_difference ? result : '0;

  // Compressor tree, 16 rows to 3
  always_comb begin
    logic [54:0] parity;
    logic [54:0] carry_in;

    for (int group = 0; group < 4; group++) begin
      parity = (rows[4*group] ^ rows[4*group+1]) ^ (rows[4*group+2] ^ rows[4*group+3]);
      carry_in = majority(rows[4*group], rows[4*group+1], rows[4*group+2]) << 1;
      level1[2*group] = parity ^ carry_in;
      level1[2*group+1] = ((parity & carry_in) | (~parity & rows[4*group+3])) << 1;
    end

    for (int group = 0; group < 2; group++) begin
      parity = (level1[4*group] ^ level1[4*group+1]) ^ (level1[4*group+2] ^ level1[4*group+3]);
      carry_in = majority(level1[4*group], level1[4*group+1], level1[4*group+2]) << 1;
      level2[2*group] = parity ^ carry_in;
      level2[2*group+1] = ((parity & carry_in) | (~parity & level1[4*group+3])) << 1;
    end

    level3[0] = level2[0] ^ level2[1] ^ level2[2];
    level3[1] = majority(level2[0], level2[1], level2[2]) << 1;
    level3[2] = level2[3];
  end

  // Stage register
  ddb_clock_gate u_stage_gate (
    .clk     (clk),
    .en      (operand_valid),
    .scan_en (scan_en),
    .gclk    (stage_gclk)
  );

  always_ff @(posedge stage_gclk) begin
    stage_rows <= level3;
  end

  // Stage 2: last compressor and the carry-propagate adder
  assign final_sum = stage_rows[0] ^ stage_rows[1] ^ stage_rows[2];
  assign final_carry = majority(stage_rows[0], stage_rows[1], stage_rows[2]) << 1;

  ddb_solver_adder #(
    .WIDTH (55)
  ) u_adder (
    .a        (final_sum),
    .b        (final_carry),
    .carry_in (1'b0),
    .sum      (product)
  );

  ddb_clock_gate u_result_gate (
    .clk     (clk),
    .en      (stage_valid),
    .scan_en (scan_en),
    .gclk    (result_gclk)
  );

  always_ff @(posedge result_gclk) begin
    result <= product;
  end

endmodule
