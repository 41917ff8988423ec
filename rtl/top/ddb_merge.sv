// Record and sum merge at the west end of the credit chain
//
// Tile 0's link words are registered beside its west edge and split by kind:
// records go into a 16-entry record FIFO that feeds rec_* through an output
// register, and sums into a two-entry buffer for the solver. Sum credits are
// returned as entries free. Record credits are returned as soon as the FIFO
// has room beyond the credits already out, so tile 0 keeps its four credits
// busy and the FIFO absorbs up to 16 records while rec_ready is low.
module ddb_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  input  logic        lnk_valid,
  input  logic        lnk_kind,
  input  logic [63:0] lnk_data,
  output logic [1:0]  lnk_credit,

  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [63:0] rec_data,

  output logic        sum_valid,
  input  logic        sum_ready,
  output logic [63:0] sum_data,

  output logic        record_taken,
  output logic [7:0]  record_lost
);

  localparam int RECORD_DEPTH = 16;
  localparam int RECORD_CREDITS = 4;

  // Link input register
  logic        in_valid;
  logic        in_kind;
  logic [63:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= lnk_valid;
  end

  always_ff @(posedge clk) begin
    in_kind <= lnk_kind;
    in_data <= lnk_data;
  end

  // Record FIFO
  // rec_ready arrives late in the cycle, so it only selects between next
  // values worked out without it.
  logic [63:0] record_entry [RECORD_DEPTH];
  logic [3:0]  record_write;
  logic [3:0]  record_read;
  logic [4:0]  record_count;
  logic        record_push;
  logic        record_waiting;
  logic        record_pop;
  logic [4:0]  count_kept;
  logic [4:0]  count_taken;

  assign record_push = in_valid & ~in_kind;
  assign record_waiting = record_count != 5'd0;
  assign record_pop = record_waiting & (~rec_valid | rec_ready);
  assign count_kept = record_count + {4'd0, record_push} - {4'd0, record_waiting & ~rec_valid};
  assign count_taken = record_count + {4'd0, record_push} - {4'd0, record_waiting};

  for (genvar entry = 0; entry < RECORD_DEPTH; entry++) begin : g_record
    logic        entry_clk;
    logic [63:0] record;

    ddb_clock_gate u_gate (
      .clk     (clk),
      .en      (record_push & record_write == entry),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      record <= in_data;
    end

    assign record_entry[entry] = record;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write <= 4'd0;
      record_read <= 4'd0;
      record_count <= 5'd0;
    end else begin
      if (record_push)
        record_write <= record_write + 4'd1;
      if (record_pop)
        record_read <= record_read + 4'd1;
      record_count <= rec_ready ? count_taken : count_kept;
    end
  end

  // Record output register
  logic record_clk;

  ddb_clock_gate u_record_gate (
    .clk     (clk),
    .en      (record_pop),
    .scan_en (scan_en),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk) begin
    rec_data <= record_entry[record_read];
  end

  // rec_valid takes its reset a tree stage ahead of the FIFO, so no record
  // leaves while the FIFO is being reset.
  always_ff @(posedge clk) begin
    if (!port_rst_n)
      rec_valid <= 1'b0;
    else if (record_pop)
      rec_valid <= 1'b1;
    else if (rec_ready)
      rec_valid <= 1'b0;
  end

  // Record credits
  // Credits out (held by tile 0 or in flight) plus FIFO entries never exceed
  // the depth, and tile 0 starts with four. The check leaves out this cycle's
  // pop to keep rec_ready off the credit path, which only delays a credit by
  // a cycle when the FIFO is nearly full.
  logic [2:0] credits_out;
  logic [2:0] credits_left;
  logic [4:0] entries_promised;
  logic       record_credit;

  assign credits_left = credits_out - {2'd0, record_push};
  assign entries_promised = record_count + {2'd0, credits_out};
  assign record_credit = credits_left < 3'(RECORD_CREDITS) & entries_promised < 5'(RECORD_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits_out <= 3'(RECORD_CREDITS);
    else
      credits_out <= credits_left + {2'd0, record_credit};
  end

  // Sum buffer
  logic [63:0] sum_entry [2];
  logic        sum_write;
  logic        sum_read;
  logic [1:0]  sum_count;
  logic        sum_push;
  logic        sum_pop;

  assign sum_push = in_valid & in_kind;
  assign sum_pop = sum_valid & sum_ready;
  assign sum_valid = sum_count != 2'd0;
  assign sum_data = sum_entry[sum_read];

  for (genvar entry = 0; entry < 2; entry++) begin : g_sum
    logic        entry_clk;
    logic [63:0] sum;

    ddb_clock_gate u_gate (
      .clk     (clk),
      .en      (sum_push & sum_write == entry),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      sum <= in_data;
    end

    assign sum_entry[entry] = sum;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_write <= 1'b0;
      sum_read <= 1'b0;
      sum_count <= 2'd0;
    end else begin
      if (sum_push)
        sum_write <= ~sum_write;
      if (sum_pop)
        sum_read <= ~sum_read;
      sum_count <= sum_count + {1'b0, sum_push} - {1'b0, sum_pop};
    end
  end

  // Credit pulses
  always_ff @(posedge clk) begin
    if (!rst_n)
      lnk_credit <= 2'b00;
    else
      lnk_credit <= {sum_pop, record_credit};
  end

  // Delivered records for the counters
  always_ff @(posedge clk) begin
    if (!rst_n)
      record_taken <= 1'b0;
    else
      record_taken <= rec_valid & rec_ready;
  end

  always_ff @(posedge clk) begin
    record_lost <= rec_data[63:56];
  end

  // Checks
  property record_within_credit;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      record_push |-> credits_out != 3'd0;
  endproperty

  property record_fifo_not_overrun;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      record_push && !record_pop |-> record_count != 5'(RECORD_DEPTH);
  endproperty

  property sum_buffer_not_overrun;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      sum_push && !sum_pop |-> sum_count != 2'd2;
  endproperty

  assert property (record_within_credit)
    else $error("record from tile 0 without a credit");

  assert property (record_fifo_not_overrun)
    else $error("record FIFO overrun");

  assert property (sum_buffer_not_overrun)
    else $error("sum buffer overrun");

endmodule
