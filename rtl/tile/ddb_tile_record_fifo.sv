// Own record FIFO with loss counting
module ddb_tile_record_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        record_valid,
  input  logic [55:0] record,
  input  logic        pop,
  output logic        not_empty,
  output logic [63:0] head
);

  logic       full;
  logic       accept;
  logic [7:0] lost;

  assign accept = record_valid && !full;

  // Records lost since the last one queued
  always_ff @(posedge clk) begin
    if (!rst_n)
      lost <= '0;
    else if (accept)
      lost <= '0;
    else if (record_valid && lost != 8'hFF)
      lost <= lost + 1'b1;
  end

  ddb_tile_word_fifo #(
    .DEPTH (8)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (accept),
    .push_data ({lost, record}),
    .pop       (pop),
    .not_empty (not_empty),
    .full      (full),
    .head      (head)
  );

endmodule
