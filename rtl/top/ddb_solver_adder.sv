// Sklansky parallel-prefix adder ("Design and Optimization of Fast Adders", section
// "Adder structures")
module ddb_solver_adder #(
  parameter int WIDTH = 55
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] propagate_bit;
  logic [WIDTH-1:0] generate_bit;
  logic [WIDTH-1:0] group_generate [LEVELS+1];
  logic [WIDTH-1:0] group_propagate [LEVELS+1];
  logic [WIDTH-1:0] carry;

  // Bit generate and propagate, carry-in folded into bit 0
  assign propagate_bit = a ^ b;
  assign generate_bit = a & b;
  assign group_generate[0] = {generate_bit[WIDTH-1:1], generate_bit[0] | (propagate_bit[0] & carry_in)};
  assign group_propagate[0] = propagate_bit;

  // Prefix tree: at level l every bit whose index has bit l-1 set takes
  // the group that ends just below its own block
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      localparam int SPAN = 1 << (level - 1);
      if ((i / SPAN) % 2 == 1) begin : g_merge
        localparam int SOURCE = (i / SPAN) * SPAN - 1;
        assign group_generate[level][i] = group_generate[level-1][i] | (group_propagate[level-1][i] & group_generate[level-1][SOURCE]);
        assign group_propagate[level][i] = group_propagate[level-1][i] & group_propagate[level-1][SOURCE];
      end else begin : g_pass
        assign group_generate[level][i] = group_generate[level-1][i];
        assign group_propagate[level][i] = group_propagate[level-1][i];
      end
    end
  end

  // Sum
  assign carry = {group_generate[LEVELS][WIDTH-2:0], carry_in};
  assign sum = propagate_bit ^ carry;

endmodule
