// Counters and their crossing from the core to the fabric
//
// The core counts records, lost records, lines and swaths. Whenever both sides
// of the four-phase handshake are idle it loads a snapshot of the counters,
// READY and APPLIED into a crossing register and raises the request. The fabric
// side loads its copies from that register as one set and acknowledges, so
// the handshake cycles continuously and the copies are never more than one
// round trip old.
module ddb_status_xfer (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_reset_core_n,
  input  logic        scan_en,
  input  logic        record_taken,
  input  logic [7:0]  record_lost,
  input  logic        line_sent,
  input  logic        swath_sent,
  input  logic        ready,
  input  logic [7:0]  applied,

  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        core_reset_fabric_n,
  output logic        status_load,
  output logic [31:0] status_records,
  output logic [31:0] status_lost,
  output logic [31:0] status_lines,
  output logic [31:0] status_swaths,
  output logic        status_ready,
  output logic [7:0]  status_applied
);

  // Counters
  // Each counter adds into its low half and carries into the high half a
  // cycle later, since a 32-bit add does not fit the core cycle. A snapshot
  // waits while any carry is pending, so it never shows a half-carried count.
  logic [15:0] records_low;
  logic [15:0] records_high;
  logic        records_carry;
  logic [15:0] lost_low;
  logic [15:0] lost_high;
  logic        lost_carry;
  logic [15:0] lines_low;
  logic [15:0] lines_high;
  logic        lines_carry;
  logic [15:0] swaths_low;
  logic [15:0] swaths_high;
  logic        swaths_carry;
  logic        carry_pending;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      {records_carry, records_low} <= 17'd0;
      {lost_carry, lost_low} <= 17'd0;
      {lines_carry, lines_low} <= 17'd0;
      {swaths_carry, swaths_low} <= 17'd0;
      records_high <= 16'd0;
      lost_high <= 16'd0;
      lines_high <= 16'd0;
      swaths_high <= 16'd0;
    end else begin
      {records_carry, records_low} <= {1'b0, records_low} + {16'd0, record_taken};
      {lost_carry, lost_low} <= {1'b0, lost_low} + (record_taken ? {9'd0, record_lost} : 17'd0);
      {lines_carry, lines_low} <= {1'b0, lines_low} + {16'd0, line_sent};
      {swaths_carry, swaths_low} <= {1'b0, swaths_low} + {16'd0, swath_sent};
      records_high <= records_high + {15'd0, records_carry};
      lost_high <= lost_high + {15'd0, lost_carry};
      lines_high <= lines_high + {15'd0, lines_carry};
      swaths_high <= swaths_high + {15'd0, swaths_carry};
    end
  end

  assign carry_pending = records_carry | lost_carry | lines_carry | swaths_carry;

  // Core side of the handshake
  logic request;
  logic acknowledge;
  logic acknowledge_core;
  logic snapshot;
  logic snapshot_clk;

  ddb_sync u_acknowledge_sync (
    .clk (core_clk),
    .d   (acknowledge),
    .q   (acknowledge_core)
  );

  assign snapshot = ~request & ~acknowledge_core & ~carry_pending & core_rst_n & fabric_reset_core_n;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !fabric_reset_core_n)
      request <= 1'b0;
    else if (snapshot)
      request <= 1'b1;
    else if (acknowledge_core)
      request <= 1'b0;
  end

  ddb_clock_gate u_snapshot_gate (
    .clk     (core_clk),
    .en      (snapshot),
    .scan_en (scan_en),
    .gclk    (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    status_records <= {records_high, records_low};
    status_lost <= {lost_high, lost_low};
    status_lines <= {lines_high, lines_low};
    status_swaths <= {swaths_high, swaths_low};
    status_ready <= ready;
    status_applied <= applied;
  end

  // Fabric side of the handshake
  logic request_fabric;

  ddb_sync u_request_sync (
    .clk (fabric_clk),
    .d   (request),
    .q   (request_fabric)
  );

  assign status_load = request_fabric & ~acknowledge & fabric_rst_n & core_reset_fabric_n;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n || !core_reset_fabric_n)
      acknowledge <= 1'b0;
    else if (status_load)
      acknowledge <= 1'b1;
    else if (!request_fabric)
      acknowledge <= 1'b0;
  end

  // Checks
  property snapshot_only_when_fabric_idle;
    @(posedge core_clk) disable iff (core_rst_n !== 1'b1)
      snapshot |-> !acknowledge;
  endproperty

  assert property (snapshot_only_when_fabric_idle)
    else $error("status snapshot loaded while the fabric acknowledges");

endmodule
