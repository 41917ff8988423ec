// Line buffers of the 16 strips, their input ports and the window register bank.
// While input line n arrives, a sweep reads every SRAM word twice, sends the
// window of line n - 3 to the bank one column a cycle, and writes line n back
// into the slots of lines n - 5 and n - 3. After a swath's last line, three
// more sweeps send its last windows, driven by the next swath's first lines
// when they are waiting and without input otherwise.
module ddb_linebuf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   port_rst_n,
  input  logic         scan_en,
  input  logic         ports_open,
  input  logic         die_valid,
  output logic         die_ready,
  input  logic [127:0] die_data,
  input  logic         die_sol,
  input  logic         die_sof,
  input  logic         die_eos,
  input  logic         ref_valid,
  output logic         ref_ready,
  input  logic [127:0] ref_data,
  input  logic         ref_sol,
  input  logic         ref_sof,
  input  logic         ref_eos,
  output logic [895:0] win_out,
  output logic         sweep_start,
  output logic         sweep_swath_first,
  output logic         line_sent,
  output logic         swath_sent
);

  logic           die_head_valid;
  logic           die_head_next;
  logic [127:0]   die_head_data;
  logic           die_head_sol;
  logic           die_head_sof;
  logic           die_head_eos;
  logic           ref_head_valid;
  logic           ref_head_next;
  logic [127:0]   ref_head_data;
  logic           beat_pop;
  logic           ram_ce_next;
  logic           ram_we_next;
  logic [5:0]     ram_addr_next;
  logic           left_next;
  logic           right_next;
  logic           halo_load;
  logic           read_load;
  logic [4:0]     write_ref_slot_next;
  logic [2:0]     write_die_slot_next;
  logic [3:0]     column_next;
  logic [29:0]    ref_sel_next;
  logic [2:0]     die_sel_next;
  logic [7:0]     control;
  logic [1023:0]  stages;
  logic [767:0]   window_pixels;

  // input ports
  ddb_linebuf_port u_die_port (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n[0]),
    .scan_en    (scan_en),
    .ports_open (ports_open),
    .in_valid   (die_valid),
    .in_ready   (die_ready),
    .in_data    (die_data),
    .in_sol     (die_sol),
    .in_sof     (die_sof),
    .in_eos     (die_eos),
    .pop        (beat_pop),
    .head_valid (die_head_valid),
    .head_next  (die_head_next),
    .head_data  (die_head_data),
    .head_sol   (die_head_sol),
    .head_sof   (die_head_sof),
    .head_eos   (die_head_eos)
  );

  ddb_linebuf_port u_ref_port (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n[1]),
    .scan_en    (scan_en),
    .ports_open (ports_open),
    .in_valid   (ref_valid),
    .in_ready   (ref_ready),
    .in_data    (ref_data),
    .in_sol     (ref_sol),
    .in_sof     (ref_sof),
    .in_eos     (ref_eos),
    .pop        (beat_pop),
    .head_valid (ref_head_valid),
    .head_next  (ref_head_next),
    .head_data  (ref_head_data),
    .head_sol   (),
    .head_sof   (),
    .head_eos   ()
  );

  // sweep sequencer
  ddb_linebuf_seq u_seq (
    .clk                 (clk),
    .rst_n               (rst_n),
    .die_head_valid      (die_head_valid),
    .die_head_next       (die_head_next),
    .die_head_sol        (die_head_sol),
    .die_head_sof        (die_head_sof),
    .die_head_eos        (die_head_eos),
    .ref_head_valid      (ref_head_valid),
    .ref_head_next       (ref_head_next),
    .beat_pop            (beat_pop),
    .ram_ce_next         (ram_ce_next),
    .ram_we_next         (ram_we_next),
    .ram_addr_next       (ram_addr_next),
    .left_next           (left_next),
    .right_next          (right_next),
    .halo_load           (halo_load),
    .read_load           (read_load),
    .write_ref_slot_next (write_ref_slot_next),
    .write_die_slot_next (write_die_slot_next),
    .column_next         (column_next),
    .ref_sel_next        (ref_sel_next),
    .die_sel_next        (die_sel_next),
    .control             (control),
    .sweep_start         (sweep_start),
    .sweep_swath_first   (sweep_swath_first)
  );

  // strips
  for (genvar k = 0; k < 16; k++) begin : g_strip
    logic [47:0] west_stage;
    logic [47:0] east_stage;

    if (k == 0) begin : g_west_edge
      assign west_stage = 48'd0;
    end else begin : g_west
      assign west_stage = stages[64*(k-1) + 16 +: 48];
    end

    if (k == 15) begin : g_east_edge
      assign east_stage = 48'd0;
    end else begin : g_east
      assign east_stage = stages[64*(k+1) +: 48];
    end

    ddb_linebuf_strip #(
      .FIRST (k == 0),
      .LAST  (k == 15)
    ) u_strip (
      .clk            (clk),
      .scan_en        (scan_en),
      .beat_ref       (ref_head_data[8*k +: 8]),
      .beat_die       (die_head_data[8*k +: 8]),
      .beat_pop            (beat_pop),
      .ram_ce_next         (ram_ce_next),
      .ram_we_next         (ram_we_next),
      .ram_addr_next       (ram_addr_next),
      .left_next           (left_next),
      .right_next          (right_next),
      .write_ref_slot_next (write_ref_slot_next),
      .write_die_slot_next (write_die_slot_next),
      .read_load           (read_load),
      .halo_load           (halo_load),
      .column_next         (column_next),
      .ref_sel_next        (ref_sel_next),
      .die_sel_next        (die_sel_next),
      .west_stage          (west_stage),
      .east_stage          (east_stage),
      .stage               (stages[64*k +: 64]),
      .window_pixels       (window_pixels[48*k +: 48])
    );
  end

  // window register bank
  ddb_linebuf_bank u_bank (
    .clk           (clk),
    .rst_n         (rst_n),
    .window_pixels (window_pixels),
    .control       (control),
    .win_out       (win_out),
    .line_sent     (line_sent),
    .swath_sent    (swath_sent)
  );

`ifndef SYNTHESIS
  // window path latency, design review DR-07
  // A valid column must reach the bank 2 cycles after the read of its word,
  // with the read register loaded in between, or 3 cycles for the second
  // column of a read, with no load of the read register in the last cycle.
  // Every strip registers the same SRAM controls, so strip 0's stand for all.
  logic [7:0] check_count;
  logic [7:0] check_index;
  logic [5:0] check_word;
  logic       check_second;
  logic       check_read;
  logic [5:0] check_addr;

  always_ff @(posedge clk) begin
    if (!rst_n)
      check_count <= 8'd0;
    else if (control[0])
      check_count <= check_index + 8'd1;
  end

  assign check_index = control[1] ? 8'd0 : check_count;
  assign check_word = (check_index < 8'd3) ? 6'd0 : ((check_index > 8'd130) ? 6'd33 : 6'((check_index - 8'd3) >> 2) + 6'd1);
  assign check_second = (check_index == 8'd1) || ((check_index >= 8'd4) && (check_index <= 8'd132) && !check_index[0]);
  assign check_read = g_strip[0].u_strip.ram_ce && !g_strip[0].u_strip.ram_we;
  assign check_addr = g_strip[0].u_strip.ram_addr;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (control[0] && !check_second) |-> ($past(check_read, 2) && ($past(check_addr, 2) == check_word) && $past(read_load, 1)))
    else $error("window column %0d did not reach the bank 2 cycles after its read", $signed({1'b0, check_index}) - 3);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (control[0] && check_second) |-> ($past(check_read, 3) && ($past(check_addr, 3) == check_word) && $past(read_load, 2) && !$past(read_load, 1)))
    else $error("window column %0d did not reach the bank 3 cycles after its read", $signed({1'b0, check_index}) - 3);

  // columns -3 to 130 in order
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    control[0] |-> (control[1] ? ((check_count == 8'd0) || (check_count == 8'd134)) : ((check_count != 8'd0) && (check_count < 8'd134))))
    else $error("window columns out of order at column %0d", $signed({1'b0, check_index}) - 3);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    control[0] |-> (control[2] == (check_index == 8'd133)))
    else $error("last-column flag on window column %0d", $signed({1'b0, check_index}) - 3);
`endif

endmodule
