// Non-restoring divider for sign(n) * min(32, floor(32 |n| / d)), one addition a cycle.
// The caller runs load (remainder = n), negate (remainder = |n|), check (|n| >= d
// saturates at 32) and then five quotient steps, with the divisor loaded throughout.
// d must be positive and |n| below 2^54. Each step adds or subtracts d by the sign of the
// remainder, so the remainder always takes the adder's sum and the quotient bit is the
// sum's sign.
module ddb_solver_divider (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load_divisor,
  input  logic [54:0] divisor_in,
  input  logic        load,
  input  logic [54:0] numerator,
  input  logic        negate,
  input  logic        check,
  input  logic        step,
  output logic [6:0]  quotient
);

  logic [54:0] divisor;
  logic [54:0] remainder;
  logic        negative;
  logic        saturated;
  logic [4:0]  bits;
  logic        divisor_gclk;
  logic        state_gclk;
  logic [55:0] augend;
  logic [54:0] addend;
  logic        subtract;
  logic [55:0] sum;
  logic        fits;
  logic [5:0]  magnitude;

  ddb_clock_gate u_divisor_gate (
    .clk     (clk),
    .en      (load_divisor),
    .scan_en (scan_en),
    .gclk    (divisor_gclk)
  );

  always_ff @(posedge divisor_gclk) begin
    divisor <= divisor_in;
  end

  // Shared adder: 0 - r to negate, r - d at the check, 2r - d or 2r + d in a step
  always_comb begin
    if (negate)
      augend = '0;
    else if (check)
      augend = {remainder[54], remainder};
    else
      augend = {remainder, 1'b0};
  end

  assign addend = negate ? remainder : divisor;
  assign subtract = negate || check || !remainder[54];

  ddb_solver_adder #(
    .WIDTH (56)
  ) u_adder (
    .a        (augend),
    .b        ({addend[54], addend} ^ {56{subtract}}),
    .carry_in (subtract),
    .sum      (sum)
  );

  assign fits = !sum[55];

  // Remainder and quotient bits
  ddb_clock_gate u_state_gate (
    .clk     (clk),
    .en      (load | negate | check | step),
    .scan_en (scan_en),
    .gclk    (state_gclk)
  );

  always_ff @(posedge state_gclk) begin
    if (load) begin
      remainder <= numerator;
    end else if (negate) begin
      negative <= remainder[54];
      if (remainder[54])
        remainder <= sum[54:0];
    end else begin
      remainder <= sum[54:0];
      if (check)
        saturated <= fits;
      else
        bits <= {bits[3:0], fits};
    end
  end

  // Signed result
  assign magnitude = saturated ? 6'd32 : {1'b0, bits};
  assign quotient = negative ? -{1'b0, magnitude} : {1'b0, magnitude};

endmodule
