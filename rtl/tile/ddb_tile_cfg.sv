// Configuration chain node
//
// Every word from the west is registered and passed east one cycle later. An
// enumerate word leaves with its index incremented, and the tile keeps the
// index that arrived. Settings words load the shadow control and thresholds,
// which are copied into the active set when the records side signals a swath
// start. Shift results addressed to this tile are handed to the shift banks.
module ddb_tile_cfg (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [35:0]  cfg_in,
  output logic [35:0]  cfg_out,
  input  logic         apply_settings,
  output logic [3:0]   tile_index,
  output logic         shift_enable,
  output logic         record_enable,
  output logic [127:0] shadow_thresholds,
  output logic [127:0] thresholds,
  output logic         result_valid,
  output logic [1:0]   result_patch,
  output logic [23:0]  result_data
);

  logic         enumerate;
  logic         enumerated;
  logic         word_valid;
  logic         broadcast;
  logic [3:0]   word_index;
  logic [5:0]   address;
  logic [23:0]  data;
  logic         control_write;
  logic         threshold_write;
  logic [7:0]   threshold_data;
  logic [1:0]   shadow_control;
  logic [15:0]  shadow_clock;
  logic         active_clock;

  // Enumeration
  // The index is incremented ahead of the chain register so that cfg_out stays
  // one cycle behind cfg_in.
  assign enumerate = cfg_in[35] && cfg_in[34] && cfg_in[29:24] == 6'h00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      enumerated <= 1'b0;
      tile_index <= 4'd0;
    end else begin
      word_valid <= cfg_in[35];
      if (enumerate) begin
        enumerated <= 1'b1;
        tile_index <= cfg_in[33:30];
      end
    end
  end

  always_ff @(posedge clk) begin
    broadcast <= cfg_in[34];
    word_index <= enumerate ? cfg_in[33:30] + 4'd1 : cfg_in[33:30];
    address <= cfg_in[29:24];
    data <= cfg_in[23:0];
  end

  assign cfg_out = {word_valid, broadcast, word_index, address, data};

  // Word decode
  assign control_write = word_valid && broadcast && address == 6'h01;
  assign threshold_write = word_valid && broadcast && address[5:4] == 2'b01;
  assign result_valid = word_valid && !broadcast && address[5:2] == 4'b1000
                        && enumerated && word_index == tile_index;
  assign result_patch = address[1:0];
  assign result_data = data;

  // Shadow settings, reset to control 0 and thresholds 255
  always_ff @(posedge clk) begin
    if (!rst_n)
      shadow_control <= 2'b00;
    else if (control_write)
      shadow_control <= data[1:0];
  end

  assign threshold_data = data[7:0] | {8{!rst_n}};

  for (genvar i = 0; i < 16; i++) begin : g_shadow
    ddb_clock_gate u_gate (
      .clk     (clk),
      .en      (!rst_n || (threshold_write && address[3:0] == 4'(i))),
      .scan_en (scan_en),
      .gclk    (shadow_clock[i])
    );

    logic [7:0] threshold;

    always_ff @(posedge shadow_clock[i])
      threshold <= threshold_data;

    assign shadow_thresholds[8*i +: 8] = threshold;
  end

  // Active settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_enable <= 1'b0;
      record_enable <= 1'b0;
    end else if (apply_settings) begin
      shift_enable <= shadow_control[0];
      record_enable <= shadow_control[1];
    end
  end

  ddb_clock_gate u_active_gate (
    .clk     (clk),
    .en      (apply_settings),
    .scan_en (scan_en),
    .gclk    (active_clock)
  );

  always_ff @(posedge active_clock)
    thresholds <= shadow_thresholds;

endmodule
