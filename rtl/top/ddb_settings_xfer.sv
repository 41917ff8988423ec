// Settings crossing from the fabric to the core
//
// A commit, or the core's replay request after its reset, marks the committed
// set as pending. When both sides of the four-phase handshake are idle, the set
// and its generation are loaded into a crossing register and the request is
// raised. The core captures the set and acknowledges. The crossing register has
// no reset and loads only while both sides are idle, so a reset of either
// domain at any point can stop a transfer but never change the data that the
// core may be capturing.
module ddb_settings_xfer (
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         core_reset_fabric_n,
  input  logic         scan_en,
  input  logic         commit,
  input  logic [1:0]   committed_control,
  input  logic [31:0]  committed_det_min,
  input  logic [26:0]  committed_axis_min,
  input  logic [127:0] committed_thresholds,
  input  logic [7:0]   committed_generation,
  output logic         busy,

  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_reset_core_n,
  input  logic         replay_request,
  input  logic         capture_enable,
  output logic         set_received,
  output logic [1:0]   set_control,
  output logic [31:0]  set_det_min,
  output logic [26:0]  set_axis_min,
  output logic [127:0] set_thresholds,
  output logic [7:0]   set_generation
);

  // Fabric side
  logic replay_fabric;
  logic replay_seen;
  logic acknowledge;
  logic acknowledge_fabric;
  logic pending;
  logic request;
  logic load;

  ddb_sync u_replay_sync (
    .clk (fabric_clk),
    .d   (replay_request),
    .q   (replay_fabric)
  );

  ddb_sync u_acknowledge_sync (
    .clk (fabric_clk),
    .d   (acknowledge),
    .q   (acknowledge_fabric)
  );

  assign load = pending & ~request & ~acknowledge_fabric & fabric_rst_n & core_reset_fabric_n;

  // A commit in the cycle of a load stays pending, because the load took the
  // committed set from before that commit.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      replay_seen <= 1'b0;
      pending <= 1'b0;
    end else begin
      replay_seen <= replay_fabric;
      if (commit || (replay_fabric && !replay_seen))
        pending <= 1'b1;
      else if (load)
        pending <= 1'b0;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n || !core_reset_fabric_n)
      request <= 1'b0;
    else if (load)
      request <= 1'b1;
    else if (acknowledge_fabric)
      request <= 1'b0;
  end

  assign busy = pending | request | acknowledge_fabric;

  // Crossing register
  logic [1:0]   cross_control;
  logic [31:0]  cross_det_min;
  logic [26:0]  cross_axis_min;
  logic [127:0] cross_thresholds;
  logic [7:0]   cross_generation;
  logic         cross_clk;

  ddb_clock_gate u_cross_gate (
    .clk     (fabric_clk),
    .en      (load),
    .scan_en (scan_en),
    .gclk    (cross_clk)
  );

  always_ff @(posedge cross_clk) begin
    cross_control <= committed_control;
    cross_det_min <= committed_det_min;
    cross_axis_min <= committed_axis_min;
    cross_thresholds <= committed_thresholds;
    cross_generation <= committed_generation;
  end

  // Core side
  logic request_core;
  logic capture;
  logic capture_clk;

  ddb_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_core)
  );

  assign capture = request_core & ~acknowledge & capture_enable & core_rst_n & fabric_reset_core_n;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !fabric_reset_core_n)
      acknowledge <= 1'b0;
    else if (capture)
      acknowledge <= 1'b1;
    else if (!request_core)
      acknowledge <= 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      set_received <= 1'b0;
    else
      set_received <= capture;
  end

  ddb_clock_gate u_capture_gate (
    .clk     (core_clk),
    .en      (capture),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    set_control <= cross_control;
    set_det_min <= cross_det_min;
    set_axis_min <= cross_axis_min;
    set_thresholds <= cross_thresholds;
    set_generation <= cross_generation;
  end

  // Checks
  // Both sample the other domain's registers directly, which is fine in
  // simulation and shows that the handshake alone keeps the data stable.
  property load_only_when_core_idle;
    @(posedge fabric_clk) disable iff (fabric_rst_n !== 1'b1)
      load |-> !acknowledge;
  endproperty

  property capture_of_stable_data;
    @(posedge core_clk) disable iff (core_rst_n !== 1'b1)
      capture |-> $stable({cross_control, cross_det_min, cross_axis_min, cross_thresholds, cross_generation});
  endproperty

  assert property (load_only_when_core_idle)
    else $error("settings crossing register loaded while the core acknowledges");

  assert property (capture_of_stable_data)
    else $error("settings captured while the crossing register changes");

endmodule
