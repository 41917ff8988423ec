// Four-state reset of ddb_top: no control output unknown once both resets end
`timescale 1ns/1ps

module reset_4state_top_tb;

  localparam int TILES = 16;
  localparam real CORE_HALF = 0.357;
  localparam real FABRIC_HALF = 1.0;
  localparam real RESET_LENGTH = 16.0;
  localparam int WATCH_CYCLES = 200;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  always #(CORE_HALF) core_clk = ~core_clk;
  always #(FABRIC_HALF) fabric_clk = ~fabric_clk;

  logic core_rst_n;
  logic fabric_rst_n;
  wire die_ready;
  wire ref_ready;
  wire rec_valid;
  wire [63:0] rec_data;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire [11:0] scan_out;

  ddb_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .die_valid    (1'b0),
    .die_ready    (die_ready),
    .die_data     (128'd0),
    .die_sol      (1'b0),
    .die_sof      (1'b0),
    .die_eos      (1'b0),
    .ref_valid    (1'b0),
    .ref_ready    (ref_ready),
    .ref_data     (128'd0),
    .ref_sol      (1'b0),
    .ref_sof      (1'b0),
    .ref_eos      (1'b0),
    .rec_valid    (rec_valid),
    .rec_ready    (1'b1),
    .rec_data     (rec_data),
    .hsel         (1'b0),
    .haddr        (12'd0),
    .htrans       (2'd0),
    .hwrite       (1'b0),
    .hsize        (3'd2),
    .hwdata       (32'd0),
    .hready       (1'b1),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .scan_en      (1'b0),
    .scan_in      (12'd0),
    .scan_out     (scan_out)
  );

  // Control outputs of the top and of every tile
  wire [TILES-1:0] tile_lnk_out_valid;
  wire [2*TILES-1:0] tile_lnk_in_credit;
  wire [TILES-1:0] tile_cfg_valid;
  `define TILE_CONTROL(n) \
    assign tile_lnk_out_valid[n] = dut.u_tile_``n.lnk_out_valid; \
    assign tile_lnk_in_credit[2*n +: 2] = dut.u_tile_``n.lnk_in_credit; \
    assign tile_cfg_valid[n] = dut.u_tile_``n.cfg_out[35];
  `TILE_CONTROL(0)
  `TILE_CONTROL(1)
  `TILE_CONTROL(2)
  `TILE_CONTROL(3)
  `TILE_CONTROL(4)
  `TILE_CONTROL(5)
  `TILE_CONTROL(6)
  `TILE_CONTROL(7)
  `TILE_CONTROL(8)
  `TILE_CONTROL(9)
  `TILE_CONTROL(10)
  `TILE_CONTROL(11)
  `TILE_CONTROL(12)
  `TILE_CONTROL(13)
  `TILE_CONTROL(14)
  `TILE_CONTROL(15)

  int unknown = 0;
  string source = "RTL";

  task automatic watch(string name, logic [1:0] value);
    if ($isunknown(value)) begin
      if (unknown < 10) $display("unknown: %s = %b at %0t", name, value, $time);
      unknown++;
    end
  endtask

  initial begin
    void'($value$plusargs("source=%s", source));
    // The design's assertions are held off until the reset ends, because from
    // an all-X start they see the reset itself unknown for the first cycles
    $assertoff(0, dut);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    $asserton(0, dut);

    repeat (WATCH_CYCLES) begin
      @(negedge core_clk);
      watch("die_ready", die_ready);
      watch("ref_ready", ref_ready);
      watch("rec_valid", rec_valid);
      watch("hreadyout", hreadyout);
      watch("hresp", hresp);
      for (int n = 0; n < TILES; n++) begin
        watch($sformatf("u_tile_%0d.lnk_out_valid", n), tile_lnk_out_valid[n]);
        watch($sformatf("u_tile_%0d.lnk_in_credit", n), tile_lnk_in_credit[2*n +: 2]);
        watch($sformatf("u_tile_%0d.cfg_out[35]", n), tile_cfg_valid[n]);
      end
    end

    if (unknown == 0) begin
      $display("PASS  reset of ddb_top (%s): no control output unknown in %0d core cycles after a %0.0f ns reset", source, WATCH_CYCLES, RESET_LENGTH);
    end else begin
      $display("FAIL  reset of ddb_top (%s): %0d unknown control outputs in %0d core cycles after a %0.0f ns reset", source, unknown, WATCH_CYCLES, RESET_LENGTH);
      $fatal(1);
    end
    $finish;
  end

endmodule
