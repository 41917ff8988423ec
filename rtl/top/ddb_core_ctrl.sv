// Core reset sequence and settings in force
//
// After a core reset we enumerate the tiles, ask the fabric side for the
// committed set, send it down the configuration chain and only then open the
// input ports. From then on a newer set is sent at the start of any sweep that
// does not emit a swath's first line, and the set last sent is put in force
// (solver minimums and APPLIED) when a swath's first sweep starts, which is
// when the tiles copy their shadow settings.
module ddb_core_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  output logic        enumerate,
  output logic        replay_request,
  output logic        send_start,
  input  logic        send_busy,
  output logic        ports_open,

  input  logic        set_received,
  output logic        capture_enable,
  input  logic [31:0] set_det_min,
  input  logic [26:0] set_axis_min,
  input  logic [7:0]  set_generation,

  input  logic        sweep_start,
  input  logic        sweep_swath_first,
  output logic [31:0] det_min,
  output logic [26:0] axis_min,
  output logic [7:0]  applied
);

  typedef enum logic [1:0] {
    START,
    FETCH,
    SEND,
    RUN
  } phase_t;

  phase_t phase;
  logic   set_new;
  logic   settings_sweep;
  logic   apply;

  assign settings_sweep = sweep_start & ~sweep_swath_first;
  assign apply = sweep_start & sweep_swath_first;
  assign capture_enable = ~send_start & ~send_busy;

  // Reset sequence
  // Any set received since reset will do as the replay, because the fabric
  // side always sends its latest committed set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= START;
      enumerate <= 1'b0;
      replay_request <= 1'b0;
      send_start <= 1'b0;
      ports_open <= 1'b0;
    end else begin
      enumerate <= 1'b0;
      send_start <= 1'b0;
      case (phase)
        START: begin
          enumerate <= 1'b1;
          replay_request <= 1'b1;
          phase <= FETCH;
        end
        FETCH: begin
          if (set_new) begin
            replay_request <= 1'b0;
            send_start <= 1'b1;
            phase <= SEND;
          end
        end
        SEND: begin
          if (!send_start && !send_busy) begin
            ports_open <= 1'b1;
            phase <= RUN;
          end
        end
        default: begin
          send_start <= settings_sweep & set_new;
        end
      endcase
    end
  end

  // Newer set waiting
  // Captures are held off from send_start to the end of the send, so a set
  // never changes while its words go out. A set whose received pulse meets
  // send_start was captured just before it and goes out with this send.
  always_ff @(posedge clk) begin
    if (!rst_n)
      set_new <= 1'b0;
    else if (send_start)
      set_new <= 1'b0;
    else if (set_received)
      set_new <= 1'b1;
  end

  // Set last sent
  logic [31:0] sent_det_min;
  logic [26:0] sent_axis_min;
  logic [7:0]  sent_generation;
  logic        sent_clk;

  ddb_clock_gate u_sent_gate (
    .clk     (clk),
    .en      (send_start),
    .scan_en (scan_en),
    .gclk    (sent_clk)
  );

  always_ff @(posedge sent_clk) begin
    sent_det_min <= set_det_min;
    sent_axis_min <= set_axis_min;
    sent_generation <= set_generation;
  end

  // Set in force
  logic force_clk;

  ddb_clock_gate u_force_gate (
    .clk     (clk),
    .en      (apply | ~rst_n),
    .scan_en (scan_en),
    .gclk    (force_clk)
  );

  always_ff @(posedge force_clk) begin
    det_min <= sent_det_min;
    axis_min <= sent_axis_min;
  end

  always_ff @(posedge force_clk) begin
    if (!rst_n)
      applied <= 8'd0;
    else
      applied <= sent_generation;
  end

  // Checks
  property no_settings_in_flight_at_swath_start;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      apply |-> !send_start && !send_busy;
  endproperty

  property swath_only_when_open;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      apply |-> ports_open;
  endproperty

  assert property (no_settings_in_flight_at_swath_start)
    else $error("swath-first sweep started while settings were being sent");

  assert property (swath_only_when_open)
    else $error("swath-first sweep before the ports were open");

endmodule
