// Word of 3:2 counters, the full adder of "Evaluation of Arithmetic Circuits in
// Nanometric Technologies" (section II, equations 1 and 2)
module ddb_dp_csa #(
  parameter int WIDTH = 18
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] majority;

  assign sum = a ^ b ^ c;
  assign majority = (a & b) | (a & c) | (b & c);

  // The carry out of the top bit is dropped, since every sum is taken modulo 2^WIDTH.
  assign carry = {majority[WIDTH-2:0], 1'b0};

endmodule
