// West end of the configuration chain
//
// The output register sends the enumerate word after reset, a settings set as
// 17 broadcast words in consecutive cycles (control, then thresholds 0 to 15),
// and the solver's shift results in every other cycle.
module ddb_cfg_source (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         enumerate,
  input  logic         send_start,
  input  logic [1:0]   control,
  input  logic [127:0] thresholds,
  output logic         send_busy,

  input  logic         res_valid,
  output logic         res_ready,
  input  logic [35:0]  res_word,

  output logic [35:0]  cfg_out
);

  localparam logic [5:0] ADDRESS_ENUMERATE = 6'h00;
  localparam logic [5:0] ADDRESS_CONTROL = 6'h01;

  // Settings sequence
  logic       send_control;
  logic       send_threshold;
  logic [3:0] threshold_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_control <= 1'b0;
      send_threshold <= 1'b0;
      threshold_index <= 4'd0;
    end else begin
      send_control <= send_start;
      if (send_control) begin
        send_threshold <= 1'b1;
        threshold_index <= 4'd0;
      end else if (send_threshold) begin
        threshold_index <= threshold_index + 4'd1;
        if (threshold_index == 4'd15)
          send_threshold <= 1'b0;
      end
    end
  end

  assign send_busy = send_control | send_threshold;
  assign res_ready = ~send_busy & ~enumerate;

  // Output register
  // Word fields: valid, broadcast, tile index, address, data.
  logic        cfg_valid;
  logic [34:0] cfg_payload;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_valid <= 1'b0;
    else
      cfg_valid <= send_busy | enumerate | res_valid;
  end

  always_ff @(posedge clk) begin
    if (send_control)
      cfg_payload <= {1'b1, 4'd0, ADDRESS_CONTROL, 22'd0, control};
    else if (send_threshold)
      cfg_payload <= {1'b1, 4'd0, 2'b01, threshold_index, 16'd0, thresholds[8*threshold_index +: 8]};
    else if (enumerate)
      cfg_payload <= {1'b1, 4'd0, ADDRESS_ENUMERATE, 24'd0};
    else
      cfg_payload <= res_word[34:0];
  end

  assign cfg_out = {cfg_valid, cfg_payload};

  // Checks
  property one_source_at_a_time;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      !(send_start && enumerate);
  endproperty

  assert property (one_source_at_a_time)
    else $error("settings send and enumerate requested together");

endmodule
