// 64-bit word FIFO with a clock gate on every entry
module ddb_tile_word_fifo #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        pop,
  output logic        not_empty,
  output logic        full,
  output logic [63:0] head
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [DEPTH-1:0]        entry_clock;
  logic [63:0]             entry [DEPTH];

  // Pointers and fill level
  // The empty and full flags are registered because they feed the link
  // arbitration and the record drop decision.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      not_empty <= 1'b0;
      full <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      if (push && !pop) begin
        count <= count + 1'b1;
        not_empty <= 1'b1;
        full <= count == (POINTER_BITS + 1)'(DEPTH - 1);
      end else if (pop && !push) begin
        count <= count - 1'b1;
        not_empty <= count != (POINTER_BITS + 1)'(1);
        full <= 1'b0;
      end
    end
  end

  // Storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    ddb_clock_gate u_gate (
      .clk     (clk),
      .en      (push && write_pointer == POINTER_BITS'(i)),
      .scan_en (scan_en),
      .gclk    (entry_clock[i])
    );

    logic [63:0] data;

    always_ff @(posedge entry_clock[i])
      data <= push_data;

    assign entry[i] = data;
  end

  assign head = entry[read_pointer];

  // Checks start once a reset has lasted 8 cycles. The state before it is
  // arbitrary, and at power-up the reset tree can pass shorter random pulses.
  logic [3:0] reset_cycles = 4'd0;

  always_ff @(posedge clk)
    if (rst_n === 1'b1 && !reset_cycles[3])
      reset_cycles <= 4'd0;
    else if (rst_n === 1'b0 && !reset_cycles[3])
      reset_cycles <= reset_cycles + 4'd1;

  // Overrun and underrun
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_cycles[3]) !(push && full))
    else $error("word FIFO: push while full");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_cycles[3]) !(pop && !not_empty))
    else $error("word FIFO: pop while empty");

endmodule
