// AHB-Lite register file in the fabric domain
//
// Settings are written into a staging copy and copied into the committed set
// by a write to COMMIT. Reads are served from registers in the address phase
// and return the state after every earlier write, so a read that follows a
// write to the same register gets the written value through a bypass. Counter,
// READY and APPLIED copies are loaded from the core's snapshots.
module ddb_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  output logic         commit,
  output logic [1:0]   committed_control,
  output logic [31:0]  committed_det_min,
  output logic [26:0]  committed_axis_min,
  output logic [127:0] committed_thresholds,
  output logic [7:0]   committed_generation,
  input  logic         busy,

  input  logic         core_reset_n,
  input  logic         status_load,
  input  logic [31:0]  status_records,
  input  logic [31:0]  status_lost,
  input  logic [31:0]  status_lines,
  input  logic [31:0]  status_swaths,
  input  logic         status_ready,
  input  logic [7:0]   status_applied
);

  localparam logic [31:0] BLOCK_ID = 32'h0DDB_0100;
  localparam logic [7:0] THRESHOLD_RESET = 8'd255;

  // Address decode
  logic low_page;
  logic is_id;
  logic is_status;
  logic is_commit;
  logic is_control;
  logic is_det_min;
  logic is_axis_min;
  logic is_threshold;
  logic is_counter;
  logic mapped;
  logic access;
  logic good_access;
  logic bad_access;

  assign low_page = haddr[11:8] == 4'h0 && haddr[1:0] == 2'b00;
  assign is_id = low_page && haddr[7:2] == 6'h00;
  assign is_status = low_page && haddr[7:2] == 6'h01;
  assign is_commit = low_page && haddr[7:2] == 6'h02;
  assign is_control = low_page && haddr[7:2] == 6'h03;
  assign is_det_min = low_page && haddr[7:2] == 6'h04;
  assign is_axis_min = low_page && haddr[7:2] == 6'h05;
  assign is_threshold = low_page && haddr[7:6] == 2'b01;
  assign is_counter = low_page && haddr[7:4] == 4'h8;
  assign mapped = is_id | is_status | is_commit | is_control | is_det_min | is_axis_min | is_threshold | is_counter;

  assign access = hsel & hready & htrans[1];
  assign good_access = access & hsize == 3'b010 & mapped;
  assign bad_access = access & ~(hsize == 3'b010 & mapped);

  // Response
  // ERROR takes two cycles, first with hreadyout low and then high. hreadyout
  // is also low in reset, but with hresp low, so the second branch only ever
  // follows an error.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hreadyout <= 1'b0;
      hresp <= 1'b0;
    end else if (bad_access) begin
      hreadyout <= 1'b0;
      hresp <= 1'b1;
    end else if (hresp && !hreadyout) begin
      hreadyout <= 1'b1;
      hresp <= 1'b1;
    end else begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end
  end

  // Data phase of writes
  logic       write_control;
  logic       write_det_min;
  logic       write_axis_min;
  logic       write_threshold;
  logic [3:0] write_threshold_index;
  logic       write_commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_control <= 1'b0;
      write_det_min <= 1'b0;
      write_axis_min <= 1'b0;
      write_threshold <= 1'b0;
      write_commit <= 1'b0;
    end else begin
      write_control <= good_access & hwrite & is_control;
      write_det_min <= good_access & hwrite & is_det_min;
      write_axis_min <= good_access & hwrite & is_axis_min;
      write_threshold <= good_access & hwrite & is_threshold;
      write_commit <= good_access & hwrite & is_commit;
    end
  end

  always_ff @(posedge clk) begin
    write_threshold_index <= haddr[5:2];
  end

  assign commit = write_commit;

  // Staging copy
  logic [1:0]   control;
  logic [31:0]  det_min;
  logic [26:0]  axis_min;
  logic [127:0] thresholds;
  logic         det_min_clk;
  logic         axis_min_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      control <= 2'd0;
    else if (write_control)
      control <= hwdata[1:0];
  end

  ddb_clock_gate u_det_min_gate (
    .clk     (clk),
    .en      (write_det_min | ~rst_n),
    .scan_en (scan_en),
    .gclk    (det_min_clk)
  );

  always_ff @(posedge det_min_clk) begin
    if (!rst_n)
      det_min <= 32'd0;
    else
      det_min <= hwdata;
  end

  ddb_clock_gate u_axis_min_gate (
    .clk     (clk),
    .en      (write_axis_min | ~rst_n),
    .scan_en (scan_en),
    .gclk    (axis_min_clk)
  );

  always_ff @(posedge axis_min_clk) begin
    if (!rst_n)
      axis_min <= 27'd0;
    else
      axis_min <= hwdata[26:0];
  end

  for (genvar entry = 0; entry < 16; entry++) begin : g_threshold
    logic       threshold_clk;
    logic [7:0] threshold;

    ddb_clock_gate u_gate (
      .clk     (clk),
      .en      ((write_threshold & write_threshold_index == entry) | ~rst_n),
      .scan_en (scan_en),
      .gclk    (threshold_clk)
    );

    always_ff @(posedge threshold_clk) begin
      if (!rst_n)
        threshold <= THRESHOLD_RESET;
      else
        threshold <= hwdata[7:0];
    end

    assign thresholds[8*entry +: 8] = threshold;
  end

  // Committed set
  logic committed_clk;

  ddb_clock_gate u_committed_gate (
    .clk     (clk),
    .en      (write_commit | ~rst_n),
    .scan_en (scan_en),
    .gclk    (committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    if (!rst_n) begin
      committed_control <= 2'd0;
      committed_det_min <= 32'd0;
      committed_axis_min <= 27'd0;
      committed_thresholds <= {16{THRESHOLD_RESET}};
      committed_generation <= 8'd0;
    end else begin
      committed_control <= control;
      committed_det_min <= det_min;
      committed_axis_min <= axis_min;
      committed_thresholds <= thresholds;
      committed_generation <= committed_generation + 8'd1;
    end
  end

  // Snapshot copies
  // READY is cleared while the core is in reset, since no snapshot arrives
  // then and the last one would still show the ports open.
  logic [31:0] records;
  logic [31:0] lost;
  logic [31:0] lines;
  logic [31:0] swaths;
  logic [7:0]  applied;
  logic        ready;
  logic        status_clk;

  ddb_clock_gate u_status_gate (
    .clk     (clk),
    .en      (status_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      records <= 32'd0;
      lost <= 32'd0;
      lines <= 32'd0;
      swaths <= 32'd0;
      applied <= 8'd0;
    end else begin
      records <= status_records;
      lost <= status_lost;
      lines <= status_lines;
      swaths <= status_swaths;
      applied <= status_applied;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !core_reset_n)
      ready <= 1'b0;
    else if (status_load)
      ready <= status_ready;
  end

  // Read data
  // A read in the data phase of a write to the same register returns the
  // written field, and a STATUS read in the data phase of a COMMIT already
  // shows the new generation.
  logic [7:0]  committed_shown;
  logic        busy_shown;
  logic [31:0] read_value;

  assign committed_shown = write_commit ? committed_generation + 8'd1 : committed_generation;
  assign busy_shown = busy | write_commit;

  always_comb begin
    read_value = 32'd0;

    if (is_id)
      read_value = BLOCK_ID;

    if (is_status)
      read_value = {8'd0, applied, committed_shown, 6'd0, busy_shown, ready};

    if (is_control)
      read_value[1:0] = write_control ? hwdata[1:0] : control;

    if (is_det_min)
      read_value = write_det_min ? hwdata : det_min;

    if (is_axis_min)
      read_value[26:0] = write_axis_min ? hwdata[26:0] : axis_min;

    if (is_threshold)
      read_value[7:0] = write_threshold && write_threshold_index == haddr[5:2] ? hwdata[7:0] : thresholds[8*haddr[5:2] +: 8];

    if (is_counter) begin
      case (haddr[3:2])
        2'd0: read_value = records;
        2'd1: read_value = lost;
        2'd2: read_value = lines;
        default: read_value = swaths;
      endcase
    end
  end

  // hrdata only matters in the data phase of a read, so it is loaded every
  // cycle without an enable.
  always_ff @(posedge clk) begin
    hrdata <= read_value;
  end

  // Checks
  property error_first_cycle;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      bad_access |=> hresp && !hreadyout;
  endproperty

  property error_second_cycle;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      hresp && !hreadyout |=> hresp && hreadyout;
  endproperty

  assert property (error_first_cycle)
    else $error("ERROR response without its first cycle");

  assert property (error_second_cycle)
    else $error("ERROR response without its second cycle");

endmodule
