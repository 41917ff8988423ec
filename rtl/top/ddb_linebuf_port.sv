// Input port of one pixel stream: input register, two-entry buffer, sof search
//
// Every input goes straight into the input register, and the beat moves on
// into the two-entry buffer in the next cycle, or waits there while the buffer
// is full. Ready comes from a register, so it cannot see whether a beat is
// taken in the same cycle and assumes that one is. With the input register and
// the two entries, one beat a cycle gets through with ready held high.
module ddb_linebuf_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         ports_open,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_sol,
  input  logic         in_sof,
  input  logic         in_eos,
  input  logic         pop,
  output logic         head_valid,
  output logic         head_next,
  output logic [127:0] head_data,
  output logic         head_sol,
  output logic         head_sof,
  output logic         head_eos
);

  logic         taken_valid;
  logic [130:0] taken;
  logic         taken_clk;
  logic         keep;
  logic         move;
  logic         push;
  logic [1:0]   count;
  logic [2:0]   held;
  logic         write_ptr;
  logic         read_ptr;
  logic         seeking;
  logic         open_prev;
  logic [1:0]   entry_clk;
  logic [130:0] entry_0;
  logic [130:0] entry_1;
  logic [130:0] head;

  // input register
  // Ready high means the register empties in this cycle, so it loads on
  // ready alone and keeps the valid inputs off the clock gate.
  ddb_clock_gate u_taken_gate (
    .clk     (clk),
    .en      (in_ready),
    .scan_en (scan_en),
    .gclk    (taken_clk)
  );

  always_ff @(posedge taken_clk) begin
    taken <= {in_eos, in_sof, in_sol, in_data};
  end

  // Beats before the sof that ends a search are dropped on their way out of
  // the input register.
  assign keep = ~seeking | taken[129];
  assign move = taken_valid & (~keep | (count != 2'd2));
  assign push = taken_valid & keep & (count != 2'd2);

  // Beats held next cycle, counting a beat as taken whenever ready is high
  assign held = {1'b0, count} + 3'(taken_valid) + 3'(in_ready) - 3'(pop);

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_valid <= 1'b0;
      count <= 2'd0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      seeking <= 1'b1;
      open_prev <= 1'b0;
    end else begin
      taken_valid <= (in_valid & in_ready) | (taken_valid & ~move);
      count <= count + 2'(push) - 2'(pop);
      write_ptr <= write_ptr ^ push;
      read_ptr <= read_ptr ^ pop;
      open_prev <= ports_open;
      if (ports_open & ~open_prev)
        seeking <= 1'b1;
      else if (move & taken[129])
        seeking <= 1'b0;
    end
  end

  // The ready register takes its reset a tree stage ahead of the state above,
  // so the port is closed before that state is reset.
  always_ff @(posedge clk) begin
    if (!port_rst_n)
      in_ready <= 1'b0;
    else
      in_ready <= ports_open & (held <= 3'd2);
  end

  // entries
  ddb_clock_gate u_entry_0_gate (
    .clk     (clk),
    .en      (push & ~write_ptr),
    .scan_en (scan_en),
    .gclk    (entry_clk[0])
  );

  ddb_clock_gate u_entry_1_gate (
    .clk     (clk),
    .en      (push & write_ptr),
    .scan_en (scan_en),
    .gclk    (entry_clk[1])
  );

  always_ff @(posedge entry_clk[0]) begin
    entry_0 <= taken;
  end

  always_ff @(posedge entry_clk[1]) begin
    entry_1 <= taken;
  end

  // head
  assign head = read_ptr ? entry_1 : entry_0;
  assign head_data = head[127:0];
  assign head_sol = head[128];
  assign head_sof = head[129];
  assign head_eos = head[130];
  assign head_valid = count != 2'd0;

  // A beat moving in from the input register counts, so at one beat a cycle
  // the sequencer sees the next beat without waiting for it.
  assign head_next = (count == 2'd2) | ((count == 2'd1) & ~pop) | push;

  // The input register must never hold a beat in a cycle that can load it.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    in_ready |-> (!taken_valid || move))
    else $error("input register overwritten while it holds a beat");

endmodule
