// Westward link node of the credit chain
//
// Words from the east are written straight into a four-entry record buffer or
// a two-entry sum buffer, and a credit goes back east for every entry freed.
// Each cycle the node sends at most one word west: a sum whenever one is ready
// and a sum credit is held, otherwise a record. Own and passing sums take turns
// patch by patch, keeping a patch's three words together, and own and passing
// records take turns word by word.
module ddb_tile_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // East side
  input  logic        lnk_in_valid,
  input  logic        lnk_in_kind,
  input  logic [63:0] lnk_in_data,
  output logic [1:0]  lnk_in_credit,

  // West side
  output logic        lnk_out_valid,
  output logic        lnk_out_kind,
  output logic [63:0] lnk_out_data,
  input  logic [1:0]  lnk_out_credit,

  // Own words
  input  logic        own_sum_valid,
  input  logic [63:0] own_sum,
  output logic        own_sum_pop,
  input  logic        own_record_valid,
  input  logic [63:0] own_record,
  output logic        own_record_pop
);

  logic        through_record_valid;
  logic [63:0] through_record;
  logic        through_record_pop;
  logic        through_sum_valid;
  logic [63:0] through_sum;
  logic        through_sum_pop;
  logic [1:0]  credit_return;
  logic [2:0]  record_credits;
  logic [1:0]  sum_credits;
  logic        record_credit;
  logic        sum_credit;
  logic [1:0]  sum_word;
  logic        sum_from_own;
  logic        sum_turn_own;
  logic        record_turn_own;
  logic        own_sum_ready;
  logic        through_sum_ready;
  logic        send_sum;
  logic        pick_own_sum;
  logic        send_record;
  logic        pick_own_record;

  // East input buffers
  ddb_tile_word_fifo #(
    .DEPTH (4)
  ) u_record_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (lnk_in_valid && !lnk_in_kind),
    .push_data (lnk_in_data),
    .pop       (through_record_pop),
    .not_empty (through_record_valid),
    .full      (),
    .head      (through_record)
  );

  ddb_tile_word_fifo #(
    .DEPTH (2)
  ) u_sum_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (lnk_in_valid && lnk_in_kind),
    .push_data (lnk_in_data),
    .pop       (through_sum_pop),
    .not_empty (through_sum_valid),
    .full      (),
    .head      (through_sum)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      lnk_in_credit <= 2'b00;
    else
      lnk_in_credit <= {through_sum_pop, through_record_pop};
  end

  // Credits from the west
  // A credit returned in this cycle can be spent in this cycle, which keeps
  // the loop at four cycles so that four record credits carry a word a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_return <= 2'b00;
    else
      credit_return <= lnk_out_credit;
  end

  assign record_credit = record_credits != 3'd0 || credit_return[0];
  assign sum_credit = sum_credits != 2'd0 || credit_return[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_credits <= 3'd4;
      sum_credits <= 2'd2;
    end else begin
      record_credits <= record_credits + 3'(credit_return[0]) - 3'(send_record);
      sum_credits <= sum_credits + 2'(credit_return[1]) - 2'(send_sum);
    end
  end

  // Sum arbitration
  // sum_word counts the words sent of the current patch, and while it is not
  // zero only that patch's source may send a sum.
  assign own_sum_ready = own_sum_valid && (sum_word == 2'd0 || sum_from_own);
  assign through_sum_ready = through_sum_valid && (sum_word == 2'd0 || !sum_from_own);
  assign send_sum = sum_credit && (own_sum_ready || through_sum_ready);
  assign pick_own_sum = own_sum_ready && (!through_sum_ready || sum_turn_own);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_word <= 2'd0;
      sum_from_own <= 1'b0;
      sum_turn_own <= 1'b0;
    end else if (send_sum) begin
      sum_word <= (sum_word == 2'd2) ? 2'd0 : sum_word + 2'd1;
      sum_from_own <= pick_own_sum;
      sum_turn_own <= !pick_own_sum;
    end
  end

  // Record arbitration
  assign send_record = !send_sum && record_credit && (own_record_valid || through_record_valid);
  assign pick_own_record = own_record_valid && (!through_record_valid || record_turn_own);

  always_ff @(posedge clk) begin
    if (!rst_n)
      record_turn_own <= 1'b0;
    else if (send_record)
      record_turn_own <= !pick_own_record;
  end

  assign own_sum_pop = send_sum && pick_own_sum;
  assign through_sum_pop = send_sum && !pick_own_sum;
  assign own_record_pop = send_record && pick_own_record;
  assign through_record_pop = send_record && !pick_own_record;

  // West output register
  always_ff @(posedge clk) begin
    if (!rst_n)
      lnk_out_valid <= 1'b0;
    else
      lnk_out_valid <= send_sum || send_record;
  end

  always_ff @(posedge clk) begin
    lnk_out_kind <= send_sum;
    if (send_sum)
      lnk_out_data <= pick_own_sum ? own_sum : through_sum;
    else
      lnk_out_data <= pick_own_record ? own_record : through_record;
  end

  // Checks start once a reset has lasted 8 cycles. The state before it is
  // arbitrary, and at power-up the reset tree can pass shorter random pulses.
  logic [3:0] reset_cycles = 4'd0;

  always_ff @(posedge clk)
    if (rst_n === 1'b1 && !reset_cycles[3])
      reset_cycles <= 4'd0;
    else if (rst_n === 1'b0 && !reset_cycles[3])
      reset_cycles <= reset_cycles + 4'd1;

  // Credit counters stay within the west neighbour's buffers
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_cycles[3]) record_credits <= 3'd4 && sum_credits <= 2'd2)
    else $error("link: more credits returned than buffer entries");

endmodule
