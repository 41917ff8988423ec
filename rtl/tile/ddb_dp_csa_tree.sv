// Carry-save reduction of ROWS words to OUT_ROWS words with 3:2 counters
//
// We build a Wallace tree level by level. Each level takes the rows in groups of three
// and passes the one or two left over, until OUT_ROWS or fewer remain, and all sums are
// taken modulo 2^WIDTH. ROW_MASK marks the bits of each input row that can vary and
// ROW_ONES its constant ones. The tree follows both to its outputs, so with REGISTERED
// set only varying bits get a flop and the constant ones are put back behind it.
module ddb_dp_csa_tree #(
  parameter int WIDTH      = 18,
  parameter int ROWS       = 18,
  parameter int OUT_ROWS   = 2,
  parameter bit REGISTERED = 1'b0,
  parameter logic [ROWS-1:0][WIDTH-1:0] ROW_MASK = '1,
  parameter logic [ROWS-1:0][WIDTH-1:0] ROW_ONES = '0
) (
  input  logic                           clk,
  input  logic [ROWS-1:0][WIDTH-1:0]     rows,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] reduced
);

  function automatic int rows_after(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (rows_after(level) > OUT_ROWS) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = level_count();

  // Varying and constant-one bits, level by level, as the counters combine them
  function automatic logic [1:0][ROWS-1:0][WIDTH-1:0] kinds_after(int level);
    logic [ROWS-1:0][WIDTH-1:0] vary;
    logic [ROWS-1:0][WIDTH-1:0] ones;
    logic [ROWS-1:0][WIDTH-1:0] vary_next;
    logic [ROWS-1:0][WIDTH-1:0] ones_next;
    logic [2:0][WIDTH-1:0]      vary_in;
    logic [2:0][WIDTH-1:0]      ones_in;
    logic [2:0][WIDTH-1:0]      zero_in;
    logic [WIDTH-1:0]           two_ones;
    logic [WIDTH-1:0]           two_zeros;
    int count;
    vary = ROW_MASK & ~ROW_ONES;
    ones = ROW_ONES;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      vary_next = '0;
      ones_next = '0;
      for (int group = 0; group < count / 3; group++) begin
        for (int input_index = 0; input_index < 3; input_index++) begin
          vary_in[input_index] = vary[3*group+input_index];
          ones_in[input_index] = ones[3*group+input_index];
          zero_in[input_index] = ~vary[3*group+input_index] & ~ones[3*group+input_index];
        end
        two_ones = (ones_in[0] & ones_in[1]) | (ones_in[0] & ones_in[2]) | (ones_in[1] & ones_in[2]);
        two_zeros = (zero_in[0] & zero_in[1]) | (zero_in[0] & zero_in[2]) | (zero_in[1] & zero_in[2]);
        vary_next[2*group] = vary_in[0] | vary_in[1] | vary_in[2];
        ones_next[2*group] = ~vary_next[2*group] & (ones_in[0] ^ ones_in[1] ^ ones_in[2]);
        vary_next[2*group+1] = (~two_ones & ~two_zeros) << 1;
        ones_next[2*group+1] = two_ones << 1;
      end
      for (int row = 0; row < count % 3; row++) begin
        vary_next[2*(count/3)+row] = vary[3*(count/3)+row];
        ones_next[2*(count/3)+row] = ones[3*(count/3)+row];
      end
      vary = vary_next;
      ones = ones_next;
      count = 2 * (count / 3) + count % 3;
    end
    return {ones, vary};
  endfunction

  localparam logic [1:0][ROWS-1:0][WIDTH-1:0] OUT_KINDS = kinds_after(LEVELS);
  localparam logic [ROWS-1:0][WIDTH-1:0] OUT_VARY = OUT_KINDS[0];
  localparam logic [ROWS-1:0][WIDTH-1:0] OUT_ONES = OUT_KINDS[1];

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] heap;

  assign heap[0] = (rows & ROW_MASK) | ROW_ONES;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT  = rows_after(level);
    localparam int GROUPS = COUNT / 3;
    localparam int LEFT   = COUNT % 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      ddb_dp_csa #(.WIDTH(WIDTH)) u_csa (
        .a     (heap[level][3*group]),
        .b     (heap[level][3*group+1]),
        .c     (heap[level][3*group+2]),
        .sum   (heap[level+1][2*group]),
        .carry (heap[level+1][2*group+1])
      );
    end

    for (genvar row = 0; row < LEFT; row++) begin : g_pass
      assign heap[level+1][2*GROUPS+row] = heap[level][3*GROUPS+row];
    end

    for (genvar row = 2 * GROUPS + LEFT; row < ROWS; row++) begin : g_unused
      assign heap[level+1][row] = '0;
    end
  end

  for (genvar row = 0; row < OUT_ROWS; row++) begin : g_out
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (row >= rows_after(LEVELS) || !(OUT_VARY[row][bit_index] || OUT_ONES[row][bit_index])) begin : g_zero
        assign reduced[row][bit_index] = 1'b0;
      end else if (OUT_ONES[row][bit_index]) begin : g_one
        assign reduced[row][bit_index] = 1'b1;
      end else if (REGISTERED) begin : g_flop
        logic held;

        always_ff @(posedge clk) begin
          held <= heap[LEVELS][row][bit_index];
        end

        assign reduced[row][bit_index] = held;
      end else begin : g_wire
        assign reduced[row][bit_index] = heap[LEVELS][row][bit_index];
      end
    end
  end

endmodule
