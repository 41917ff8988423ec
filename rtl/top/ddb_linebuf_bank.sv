// Window register bank against tile 0's west edge
module ddb_linebuf_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [767:0] window_pixels,
  input  logic [7:0]   control,
  output logic [895:0] win_out,
  output logic         line_sent,
  output logic         swath_sent
);

  logic [7:0]   control_q;
  logic [767:0] pixels_q;

  // control bits, the same in every slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_q <= 8'd0;
      line_sent <= 1'b0;
      swath_sent <= 1'b0;
    end else begin
      control_q <= control;
      line_sent <= control[0] & control[2];
      swath_sent <= control[0] & control[2] & control[5];
    end
  end

  always_ff @(posedge clk) begin
    pixels_q <= window_pixels;
  end

  for (genvar k = 0; k < 16; k++) begin : g_slice
    assign win_out[56*k +: 56] = {control_q, pixels_q[48*k +: 48]};
  end

endmodule
