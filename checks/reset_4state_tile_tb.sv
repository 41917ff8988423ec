// Four-state reset of ddb_tile alone: no control output unknown once rst_n rises
`timescale 1ns/1ps

module reset_4state_tile_tb;

  localparam real CORE_HALF = 0.357;
  localparam real RESET_LENGTH = 16.0;
  localparam int WATCH_CYCLES = 200;

  logic clk = 1'b0;
  always #(CORE_HALF) clk = ~clk;

  logic rst_n;
  wire [895:0] win_out;
  wire [35:0] cfg_out;
  wire lnk_out_valid;
  wire lnk_out_kind;
  wire [63:0] lnk_out_data;
  wire [1:0] lnk_in_credit;
  wire [3:0] scan_out;

  ddb_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .win_in         (896'd0),
    .win_out        (win_out),
    .cfg_in         (36'd0),
    .cfg_out        (cfg_out),
    .lnk_out_valid  (lnk_out_valid),
    .lnk_out_kind   (lnk_out_kind),
    .lnk_out_data   (lnk_out_data),
    .lnk_out_credit (2'd0),
    .lnk_in_valid   (1'b0),
    .lnk_in_kind    (1'b0),
    .lnk_in_data    (64'd0),
    .lnk_in_credit  (lnk_in_credit),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  int unknown = 0;
  string source = "RTL";

  initial begin
    void'($value$plusargs("source=%s", source));
    // The design's assertions are held off until the reset ends, because from
    // an all-X start they see the reset itself unknown for the first cycles
    $assertoff(0, dut);
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    $asserton(0, dut);

    repeat (WATCH_CYCLES) begin
      @(negedge clk);
      if ($isunknown({lnk_out_valid, lnk_in_credit, cfg_out[35]})) begin
        if (unknown < 10)
          $display("unknown: lnk_out_valid %b, lnk_in_credit %b, cfg_out[35] %b at %0t", lnk_out_valid, lnk_in_credit, cfg_out[35], $time);
        unknown++;
      end
    end

    if (unknown == 0) begin
      $display("PASS  reset of ddb_tile (%s): no control output unknown in %0d cycles after a %0.0f ns reset", source, WATCH_CYCLES, RESET_LENGTH);
    end else begin
      $display("FAIL  reset of ddb_tile (%s): control outputs unknown in %0d of %0d cycles after a %0.0f ns reset", source, unknown, WATCH_CYCLES, RESET_LENGTH);
      $fatal(1);
    end
    $finish;
  end

endmodule
