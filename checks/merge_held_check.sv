// Records held in the merge, counted at its own ports
//
// A record is inside from the edge that takes it off tile 0's link until the
// edge that sends it on rec_*, or until a merge reset drops it. The port's
// reset clears the stage a cycle before the merge reset clears the rest, and
// the count waits for the merge reset, so it may read up to two high for that
// cycle.
module merge_held_check (
  input logic clk,
  input logic rst_n,
  input logic lnk_valid,
  input logic lnk_kind,
  input logic rec_valid,
  input logic rec_ready
);

  int held_limit;
  int held = 0;
  int most = 0;
  int over = 0;

  initial
    if (!$value$plusargs("merge_held_limit=%d", held_limit))
      held_limit = 18;

  always @(posedge clk) begin
    if (rst_n !== 1'b1)
      held = 0;
    else
      held = held + int'(lnk_valid === 1'b1 && lnk_kind === 1'b0) - int'(rec_valid === 1'b1 && rec_ready === 1'b1);
    if (held > most)
      most = held;
    if (held > held_limit) begin
      over++;
      $error("merge holds %0d records, more than %0d", held, held_limit);
    end
    if (held < 0)
      $error("merge sent a record that it never took");
  end

  final begin
    $display("FIGURE merge_held_most %0d", most);
    $display("FIGURE merge_held_over %0d", over);
  end

endmodule

bind ddb_merge merge_held_check u_held_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .lnk_valid (lnk_valid),
  .lnk_kind  (lnk_kind),
  .rec_valid (rec_valid),
  .rec_ready (rec_ready)
);
