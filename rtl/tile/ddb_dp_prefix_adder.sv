// Parallel-prefix carry-propagate adder, modulo 2^WIDTH
//
// This is the Sklansky network of "Design and Optimization of Fast Adders" (section
// "Structure of adders", table 1). At level k every bit in the upper half of a 2^(k+1)
// block merges its group generate and propagate with those of the top bit of the lower
// half, so all carries are ready after log2(WIDTH) levels. The merge is the associative
// operator of "Fast 32-bit Arithmetic and Logic Unit" (section 2.1, equations 4 and 8).
module ddb_dp_prefix_adder #(
  parameter int WIDTH = 18
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] group_generate;
  logic [LEVELS:0][WIDTH-1:0] group_propagate;

  assign group_generate[0] = a & b;
  assign group_propagate[0] = a ^ b;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (((bit_index >> level) & 1) == 1) begin : g_merge
        localparam int LOWER = ((bit_index >> level) << level) - 1;
        assign group_generate[level+1][bit_index] = group_generate[level][bit_index]
                                                    | (group_propagate[level][bit_index] & group_generate[level][LOWER]);
        assign group_propagate[level+1][bit_index] = group_propagate[level][bit_index] & group_propagate[level][LOWER];
      end else begin : g_pass
        assign group_generate[level+1][bit_index] = group_generate[level][bit_index];
        assign group_propagate[level+1][bit_index] = group_propagate[level][bit_index];
      end
    end
  end

  assign sum = group_propagate[0] ^ {group_generate[LEVELS][WIDTH-2:0], 1'b0};

endmodule
