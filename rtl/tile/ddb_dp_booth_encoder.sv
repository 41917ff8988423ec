// Radix-4 Booth recoding of a two's-complement value into digits -2 to +2, each given
// as sign, one and two
module ddb_dp_booth_encoder #(
  parameter int DIGITS = 5
) (
  input  logic [2*DIGITS-1:0] value,
  output logic [DIGITS-1:0]   negative,
  output logic [DIGITS-1:0]   one,
  output logic [DIGITS-1:0]   two
);

  logic [2*DIGITS:0] padded;

  assign padded = {value, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0] triple;

    assign triple = padded[2*digit+2 : 2*digit];
    assign negative[digit] = triple[2];
    assign one[digit] = triple[1] ^ triple[0];
    assign two[digit] = (triple[2] ^ triple[1]) & ~(triple[1] ^ triple[0]);
  end

endmodule
