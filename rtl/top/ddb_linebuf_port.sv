// Two-entry input buffer of one pixel stream, with the sof search
module ddb_linebuf_port (
  input  logic         clk,
  input  logic         rst_n,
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

  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         write_ptr;
  logic         read_ptr;
  logic         seeking;
  logic         open_prev;
  logic         accept;
  logic         push;
  logic [1:0]   entry_clk;
  logic [130:0] entry_0;
  logic [130:0] entry_1;
  logic [130:0] head;

  // Beats before the sof that ends a search are taken and dropped.
  assign accept = in_valid & in_ready;
  assign push = accept & (~seeking | in_sof);
  assign count_next = count + 2'(push) - 2'(pop);

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      seeking <= 1'b1;
      open_prev <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      write_ptr <= write_ptr ^ push;
      read_ptr <= read_ptr ^ pop;
      open_prev <= ports_open;
      in_ready <= ports_open & (count_next != 2'd2);
      if (ports_open & ~open_prev)
        seeking <= 1'b1;
      else if (accept & in_sof)
        seeking <= 1'b0;
    end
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
    entry_0 <= {in_eos, in_sof, in_sol, in_data};
  end

  always_ff @(posedge entry_clk[1]) begin
    entry_1 <= {in_eos, in_sof, in_sol, in_data};
  end

  // head
  assign head = read_ptr ? entry_1 : entry_0;
  assign head_data = head[127:0];
  assign head_sol = head[128];
  assign head_sof = head[129];
  assign head_eos = head[130];
  assign head_valid = count != 2'd0;

  // A beat taken in this cycle counts, except during a search, which keeps
  // in_sof out of the sequencer's stall path.
  assign head_next = (count == 2'd2) | ((count == 2'd1) & ~pop) | (accept & ~seeking);

endmodule
