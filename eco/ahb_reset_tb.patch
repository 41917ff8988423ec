Test ahb_reset of the top testbench, alone (+test=ahb_reset) or after another
test in the same run (+then=ahb_reset), applied after eco/rec_ready_tb.patch.
It only adds lines, so a run without either plusarg drives and judges as before.

--- a/tb/ddb_top_tb.sv
+++ b/tb/ddb_top_tb.sv
@@ -1769,6 +1769,448 @@
     $display("record run %s: %0d core cycles, %0d records delivered", name, core_cycle, delivered);
   endtask
 
+  // Fabric reset under a running bus master
+
+  localparam int FABRIC_SYNC_STAGES = 2;
+  localparam real RESET_LEAD_NS = 0.015;
+  localparam int BURST_LENGTH = 7;
+  localparam int BURST_TARGET = 4;
+  localparam int BURST_LIMIT = 100;
+  localparam int HITS_PER_CASE = 3;
+
+  logic        burst_write [0:BURST_LENGTH-1];
+  logic [11:0] burst_address [0:BURST_LENGTH-1];
+  logic [2:0]  burst_size [0:BURST_LENGTH-1];
+  logic [31:0] burst_data [0:BURST_LENGTH-1];
+  int unsigned burst_accepted [0:BURST_LENGTH-1];
+  logic        burst_first_ready [0:BURST_LENGTH-1];
+  int          burst_held;
+  bit          burst_reset_seen;
+  bit          burst_reset_rose;
+  int unsigned burst_reset_edge;
+  int unsigned burst_rise_cycle;
+
+  function automatic bit legal_access(logic [11:0] address, logic [2:0] size);
+    return size == 3'd2 && address[1:0] == 2'b00 &&
+           (address <= REG_AXIS_MIN || (address >= REG_THRESH && address <= REG_SWATHS));
+  endfunction
+
+  function automatic string access_name(int index);
+    string direction;
+    direction = "read";
+    if (burst_write[index])
+      direction = "write";
+    return $sformatf("%s %s of %03h", burst_size[index] == 3'd2 ? "word" : "byte", direction, burst_address[index]);
+  endfunction
+
+  // Cycles from the first address phase to the acceptance of a transfer, with every ERROR taking two
+  function automatic int burst_schedule(int index);
+    int cycles;
+    cycles = 0;
+    for (int i = 0; i < index; i++)
+      cycles += legal_access(burst_address[i], burst_size[i]) ? 1 : 2;
+    return cycles;
+  endfunction
+
+  // Register contents as the model holds them. STATUS and the counters are known only in the first cycle out of a
+  // fabric reset, where they read 0.
+  function automatic bit model_known(logic [11:0] address, bit fresh);
+    return fresh || address == REG_ID || address == REG_COMMIT || register_slot(address) >= 0;
+  endfunction
+
+  function automatic logic [31:0] model_value(logic [11:0] address);
+    if (address == REG_ID)
+      return ID_VALUE;
+    if (register_slot(address) >= 0)
+      return staging[register_slot(address)];
+    return 32'h0;
+  endfunction
+
+  function automatic void drive_burst_address(int index);
+    if (index < BURST_LENGTH) begin
+      hsel = 1'b1;
+      htrans = 2'b10;
+      haddr = burst_address[index];
+      hwrite = burst_write[index];
+      hsize = burst_size[index];
+    end else begin
+      hsel = 1'b0;
+      htrans = 2'b00;
+    end
+  endfunction
+
+  // Response and read data at the end of a data phase. Wait states are allowed only in the data phase that the
+  // synchronized reset's first edge stretched, which must end after fabric_rst_n has risen.
+  function automatic void end_burst_transfer(int index, int waits, logic error_first);
+    bit legal;
+    bit stretched;
+    string what;
+    legal = legal_access(burst_address[index], burst_size[index]);
+    stretched = burst_reset_seen && burst_accepted[index] <= burst_reset_edge && fabric_cycle > burst_reset_edge;
+    what = access_name(index);
+    if (stretched) begin
+      burst_held = index;
+      what = {what, " held over the fabric reset"};
+      if (!burst_reset_rose || fabric_cycle <= burst_rise_cycle)
+        fail($sformatf("%s ended while fabric_rst_n was low", what));
+      else if (fabric_cycle > burst_rise_cycle + FIRST_ACCESS_LIMIT + (legal ? 0 : 1))
+        fail($sformatf("%s ended %0d cycles after fabric_rst_n rose", what, fabric_cycle - burst_rise_cycle));
+    end
+
+    if ($isunknown(hresp))
+      fail($sformatf("response to the %s unknown", what));
+    else if (legal && hresp === 1'b1)
+      fail($sformatf("%s answered with ERROR", what));
+    else if (!legal && hresp === 1'b0)
+      fail($sformatf("%s answered OKAY after %0d wait states, missing ERROR", what, waits));
+    else if (!legal && error_first !== 1'b1)
+      fail($sformatf("ERROR to the %s without its first cycle", what));
+    else if (!legal && !stretched && waits != 1)
+      fail($sformatf("ERROR to the %s with %0d wait states", what, waits));
+    else if (legal && !stretched && waits != 0)
+      fail($sformatf("OKAY to the %s with %0d wait states", what, waits));
+
+    if (!legal || hresp !== 1'b0)
+      return;
+    if (burst_write[index])
+      note_write(burst_address[index], burst_data[index]);
+    else if (model_known(burst_address[index], stretched) && hrdata !== model_value(burst_address[index]))
+      fail($sformatf("%s returned %08h, expected %08h", what, hrdata, model_value(burst_address[index])));
+  endfunction
+
+  // Pipelined master, holding address, control and hwdata while hready is low
+  task automatic run_burst();
+    int next;
+    int current;
+    int waits;
+    int cycles;
+    logic ready;
+    logic error_first;
+    next = 0;
+    current = -1;
+    waits = 0;
+    error_first = 1'b0;
+    cycles = 0;
+    @(negedge fabric_clk);
+    drive_burst_address(next);
+    while (next < BURST_LENGTH || current >= 0) begin
+      #0.01;
+      ready = hreadyout;
+
+      // The edge ahead is the first where the register file sees the synchronized reset
+      if (fabric_rst_n === 1'b0 && fabric_reset_edges == FABRIC_SYNC_STAGES) begin
+        burst_reset_seen = 1'b1;
+        burst_reset_edge = fabric_cycle;
+      end
+
+      if (current >= 0) begin
+        if (waits == 0)
+          burst_first_ready[current] = ready;
+        if (ready === 1'b1)
+          end_burst_transfer(current, waits, error_first);
+        else begin
+          waits++;
+          error_first = hresp;
+        end
+      end
+      if (ready === 1'b1 && next < BURST_LENGTH)
+        burst_accepted[next] = fabric_cycle;
+      cycles++;
+      if (cycles > BURST_LIMIT) begin
+        fail("burst under the fabric reset never ended");
+        drive_burst_address(BURST_LENGTH);
+        break;
+      end
+
+      @(negedge fabric_clk);
+      if (ready === 1'b1) begin
+        current = next < BURST_LENGTH ? next : -1;
+        if (next < BURST_LENGTH)
+          next++;
+        waits = 0;
+        error_first = 1'b0;
+        if (current >= 0)
+          hwdata = burst_write[current] ? burst_data[current] : random32();
+        drive_burst_address(next);
+      end
+    end
+  endtask
+
+  // fabric_rst_n falls 15 ps before a fabric edge, so that the synchronized reset reaches the register file at the
+  // edge that accepts the aimed transfer
+  task automatic aim_fabric_reset(int edges);
+    repeat (edges)
+      @(negedge fabric_clk);
+    #(fabric_period_ns / 2.0 - RESET_LEAD_NS);
+    fabric_reset(RESET_MIN_NS);
+    burst_rise_cycle = fabric_cycle;
+    burst_reset_rose = 1'b1;
+  endtask
+
+  // One transfer met by the fabric reset's first edge, with fillers before it and its successor held behind it.
+  // The offset moves the edge to the transfer before or after.
+  task automatic ahb_reset_burst(bit write, logic [11:0] address, logic [2:0] size, logic [11:0] next_address,
+                                 int offset, output bit landed);
+    int aimed;
+    logic [31:0] data;
+
+    // Reads and ignored writes of ID around the target
+    for (int i = 0; i < BURST_LENGTH; i++) begin
+      burst_write[i] = i % 2 == 1;
+      burst_address[i] = REG_ID;
+      burst_size[i] = 3'd2;
+      burst_data[i] = random32();
+      burst_accepted[i] = 0;
+      burst_first_ready[i] = 1'bx;
+    end
+    burst_write[BURST_TARGET] = write;
+    burst_address[BURST_TARGET] = address;
+    burst_size[BURST_TARGET] = size;
+    if (address == REG_THRESH + 12'h03C)
+      burst_data[BURST_TARGET][7:0] = 8'h33;
+    burst_write[BURST_TARGET + 1] = 1'b0;
+    burst_address[BURST_TARGET + 1] = next_address;
+    burst_write[BURST_TARGET + 2] = 1'b0;
+    burst_held = -1;
+    burst_reset_seen = 1'b0;
+    burst_reset_rose = 1'b0;
+
+    // Values that differ from the reset values
+    write_register(REG_CONTROL, 32'(1 + random_below(3)));
+    write_register(REG_THRESH + 12'h00C, 32'(random_below(255)));
+    write_register(REG_THRESH + 12'h014, 32'(random_below(255)));
+    write_register(REG_THRESH + 12'h03C, 32'(random_below(50)));
+
+    aimed = BURST_TARGET + offset;
+    @(negedge fabric_clk);
+    #0.01;
+    fork
+      run_burst();
+      aim_fabric_reset(burst_schedule(aimed) - FABRIC_SYNC_STAGES + 1);
+    join
+
+    landed = burst_reset_seen && burst_accepted[aimed] == burst_reset_edge && burst_first_ready[aimed] === 1'b0;
+    if (!landed)
+      fail($sformatf("fabric reset missed the %s: accepted in cycle %0d, reset edge in cycle %0d, hreadyout %b after",
+                     access_name(aimed), burst_accepted[aimed], burst_reset_edge, burst_first_ready[aimed]));
+    else if (burst_held != aimed)
+      fail($sformatf("the %s was not the transfer held over the fabric reset", access_name(aimed)));
+
+    // Effects
+    if (write && address == REG_THRESH + 12'h03C) begin
+      read_register(address, data);
+      if (data !== staging[18])
+        fail($sformatf("%s: THRESH[15] reads %08h after the write of %08h, expected %08h (reset offset %0d)",
+                       staging[18] == 32'h33 ? "write lost" : "write kept", data, burst_data[BURST_TARGET],
+                       staging[18], offset));
+    end
+    if (write && address == REG_THRESH + 12'h014) begin
+      read_register(address, data);
+      if (data !== staging[8])
+        fail($sformatf("THRESH[5] reads %08h after a byte write of %08h, expected %08h", data, burst_data[BURST_TARGET],
+                       staging[8]));
+    end
+  endtask
+
+  task automatic ahb_reset_case(bit write, logic [11:0] address, logic [2:0] size, logic [11:0] next_address);
+    int errors;
+    int landed_count;
+    bit landed;
+    string what;
+    errors = error_count;
+    landed_count = 0;
+    for (int run = 0; run < HITS_PER_CASE + 2; run++) begin
+      ahb_reset_burst(write, address, size, next_address, run < HITS_PER_CASE ? 0 : run == HITS_PER_CASE ? -1 : 1,
+                      landed);
+      if (landed)
+        landed_count++;
+    end
+    what = access_name(BURST_TARGET);
+    read_back({"registers after the fabric resets on the ", what});
+    $display("ahb_reset %s: %0d of %0d resets landed as aimed (%0d on it, one before, one after), %0d errors", what,
+             landed_count, HITS_PER_CASE + 2, HITS_PER_CASE, error_count - errors);
+  endtask
+
+  // Fabric reset in the first cycle of an ERROR response
+
+  localparam int TRACE_LENGTH = BURST_LIMIT + 4;
+
+  logic        trace_ready [0:TRACE_LENGTH-1];
+  logic        trace_error [0:TRACE_LENGTH-1];
+  logic [31:0] trace_data [0:TRACE_LENGTH-1];
+  int          trace_start;
+  bit          trace_done;
+
+  function automatic logic [31:0] reset_value(logic [11:0] address);
+    return address >= REG_THRESH && address < REG_THRESH + 12'h040 ? 32'd255 : 32'd0;
+  endfunction
+
+  // Slave response in every cycle of a burst, sampled where the master samples it
+  task automatic trace_burst();
+    int index;
+    for (int i = 0; i < TRACE_LENGTH; i++) begin
+      trace_ready[i] = 1'bx;
+      trace_error[i] = 1'bx;
+      trace_data[i] = 'x;
+    end
+    trace_start = int'(fabric_cycle) + 1;
+    while (!trace_done) begin
+      @(negedge fabric_clk);
+      #0.01;
+      index = int'(fabric_cycle) - trace_start;
+      if (index < TRACE_LENGTH) begin
+        trace_ready[index] = hreadyout;
+        trace_error[index] = hresp;
+        trace_data[index] = hrdata;
+      end
+    end
+  endtask
+
+  // An illegal access whose first ERROR cycle meets the synchronized reset's first edge, with the master's next
+  // transfer waiting behind it in its address phase
+  task automatic ahb_error_reset_burst(bit write, logic [11:0] address, logic [2:0] size, bit next_write,
+                                       logic [11:0] next_address, output bit landed);
+    int first;
+    int cycle;
+    int low_cycles;
+    int first_low;
+    logic [31:0] data;
+    string target;
+    string what;
+    string next_what;
+
+    // Reads and ignored writes of ID around the target
+    for (int i = 0; i < BURST_LENGTH; i++) begin
+      burst_write[i] = i % 2 == 1;
+      burst_address[i] = REG_ID;
+      burst_size[i] = 3'd2;
+      burst_data[i] = random32();
+      burst_accepted[i] = 0;
+      burst_first_ready[i] = 1'bx;
+    end
+    burst_write[BURST_TARGET] = write;
+    burst_address[BURST_TARGET] = address;
+    burst_size[BURST_TARGET] = size;
+    burst_write[BURST_TARGET + 1] = next_write;
+    burst_address[BURST_TARGET + 1] = next_address;
+    burst_write[BURST_TARGET + 2] = 1'b0;
+    burst_held = -1;
+    burst_reset_seen = 1'b0;
+    burst_reset_rose = 1'b0;
+    target = access_name(BURST_TARGET);
+    what = {"ERROR to the ", target};
+    next_what = {access_name(BURST_TARGET + 1), " behind the ", what};
+
+    // Values that differ from the reset values
+    write_register(REG_CONTROL, 32'(1 + random_below(3)));
+    write_register(REG_THRESH + 12'h00C, 32'(random_below(255)));
+    write_register(REG_THRESH + 12'h03C, 32'(random_below(255)));
+
+    // A write behind it must change its register from both the old and the reset value
+    if (next_write) begin
+      data = random32() & register_mask(next_address);
+      while (data == staging[register_slot(next_address)] || data == reset_value(next_address))
+        data = random32() & register_mask(next_address);
+      burst_data[BURST_TARGET + 1] = data;
+    end
+
+    // Aimed one cycle later than an address phase, at the edge that ends the first ERROR cycle
+    @(negedge fabric_clk);
+    #0.01;
+    trace_done = 1'b0;
+    fork
+      begin
+        run_burst();
+        trace_done = 1'b1;
+      end
+      aim_fabric_reset(burst_schedule(BURST_TARGET) - FABRIC_SYNC_STAGES + 2);
+      trace_burst();
+    join
+
+    first = int'(burst_accepted[BURST_TARGET]) + 1 - trace_start;
+    landed = burst_reset_seen && burst_reset_edge == burst_accepted[BURST_TARGET] + 1 && first >= 0 &&
+             first < TRACE_LENGTH - 2 && trace_ready[first] === 1'b0 && trace_error[first] === 1'b1;
+    if (!landed) begin
+      fail($sformatf("fabric reset missed the first cycle of the %s: accepted in cycle %0d, reset edge in cycle %0d",
+                     what, burst_accepted[BURST_TARGET], burst_reset_edge));
+      return;
+    end
+    if (burst_held != BURST_TARGET)
+      fail($sformatf("the %s was not the transfer held over the fabric reset", target));
+
+    // First cycle held through the reset
+    low_cycles = 0;
+    first_low = 0;
+    cycle = first + 1;
+    while (cycle < TRACE_LENGTH - 1 && trace_ready[cycle] === 1'b0) begin
+      if (trace_error[cycle] !== 1'b1) begin
+        if (low_cycles == 0)
+          first_low = cycle - first;
+        low_cycles++;
+      end
+      cycle++;
+    end
+    if (low_cycles > 0)
+      fail($sformatf("%s: hreadyout low without hresp in %0d cycles between its two cycles, from response cycle %0d",
+                     what, low_cycles, first_low + 1));
+
+    // Second cycle, only after fabric_rst_n has risen
+    if (trace_ready[cycle] !== 1'b1 || trace_error[cycle] !== 1'b1) begin
+      fail($sformatf("%s ended with hreadyout %b and hresp %b instead of its second cycle", what, trace_ready[cycle],
+                     trace_error[cycle]));
+      return;
+    end
+    if (!burst_reset_rose || trace_start + cycle <= int'(burst_rise_cycle))
+      fail($sformatf("%s ended while fabric_rst_n was low", what));
+
+    // Next transfer, answered as one after the reset
+    cycle++;
+    if (trace_ready[cycle] !== 1'b1 || trace_error[cycle] !== 1'b0)
+      fail($sformatf("%s ended with hreadyout %b and hresp %b", next_what, trace_ready[cycle], trace_error[cycle]));
+    else if (!next_write && trace_data[cycle] !== model_value(next_address))
+      fail($sformatf("%s returned %08h, expected %08h", next_what, trace_data[cycle], model_value(next_address)));
+    if (next_write) begin
+      read_register(next_address, data);
+      if (data !== burst_data[BURST_TARGET + 1])
+        fail($sformatf("%s lost: register reads %08h, expected %08h", next_what, data, burst_data[BURST_TARGET + 1]));
+    end
+  endtask
+
+  task automatic ahb_error_reset_case(bit write, logic [11:0] address, logic [2:0] size, bit next_write,
+                                      logic [11:0] next_address);
+    int errors;
+    int landed_count;
+    bit landed;
+    string what;
+    errors = error_count;
+    landed_count = 0;
+    for (int run = 0; run < HITS_PER_CASE; run++) begin
+      ahb_error_reset_burst(write, address, size, next_write, next_address, landed);
+      if (landed)
+        landed_count++;
+    end
+    what = $sformatf("ERROR to the %s, %s behind it", access_name(BURST_TARGET), access_name(BURST_TARGET + 1));
+    read_back({"registers after the fabric resets in the ", what});
+    $display("ahb_reset %s: %0d of %0d resets landed in its first cycle, %0d errors", what, landed_count,
+             HITS_PER_CASE, error_count - errors);
+  endtask
+
+  // Fabric resets alone while the master keeps issuing transfers
+  task automatic run_ahb_reset();
+    power_up(40.0);
+    ahb_reset_case(1'b1, REG_THRESH + 12'h03C, 3'd2, REG_ID);
+    ahb_reset_case(1'b0, REG_THRESH + 12'h00C, 3'd2, REG_CONTROL);
+    ahb_reset_case(1'b0, REG_STATUS, 3'd2, REG_THRESH + 12'h00C);
+    ahb_reset_case(1'b0, 12'h05C, 3'd0, REG_ID);
+    ahb_reset_case(1'b1, REG_THRESH + 12'h014, 3'd0, REG_ID);
+    ahb_reset_case(1'b0, 12'h01C, 3'd2, REG_ID);
+    ahb_reset_case(1'b1, 12'h034, 3'd2, REG_ID);
+    ahb_error_reset_case(1'b0, 12'h01C, 3'd2, 1'b0, REG_THRESH + 12'h00C);
+    ahb_error_reset_case(1'b0, 12'h01C, 3'd2, 1'b1, REG_THRESH + 12'h03C);
+    ahb_error_reset_case(1'b1, REG_THRESH + 12'h014, 3'd0, 1'b0, REG_CONTROL);
+    ahb_error_reset_case(1'b1, 12'h034, 3'd2, 1'b1, REG_CONTROL);
+  endtask
+
   // Watchdog
   initial begin
     real limit_ns;
@@ -1779,6 +2221,8 @@
     finish_run();
   end
 
+  string then_test;
+
   initial begin : script
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -1828,10 +2272,22 @@
       end
       "high", "toggle", "random", "backlog", "port_reset", "reset_transfer":
         run_record(test_name);
+      "ahb_reset":
+        run_ahb_reset();
       default:
         fail($sformatf("unknown test %s", test_name));
     endcase
     $display("%s: %0d core cycles, %0d records delivered", test_name, core_cycle, delivered);
+
+    // A second test in the same run, since the bench runs are bounded
+    if ($value$plusargs("then=%s", then_test)) begin
+      if (then_test == "ahb_reset")
+        run_ahb_reset();
+      else
+        fail($sformatf("unknown test %s after %s", then_test, test_name));
+      $display("%s: %0d core cycles, %0d records delivered", then_test, core_cycle, delivered);
+    end
+
     if ($value$plusargs("record=%s", record_test))
       run_record(record_test);
     finish_run();
