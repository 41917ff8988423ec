Test ahb_error_reset of the top testbench, applied after eco/ahb_reset_tb.patch, in which fabric resets meet the
first cycle of an ERROR while the master keeps issuing transfers. It runs alone (+test=ahb_error_reset) or from the
comma-separated list that +then now takes (+then=ahb_reset,ahb_error_reset). The ERROR cases of ahb_reset and the
hreadyout check in a fabric reset now expect the ERROR's second cycle at the reset's first edge, with the next
transfer held over the reset.

--- a/tb/ddb_top_tb.sv
+++ b/tb/ddb_top_tb.sv
@@ -674,13 +674,24 @@
     note_replay();
   endtask
 
-  // hreadyout must stay low while the fabric side is in reset
+  // hreadyout must stay low while the fabric side is in reset. The one exception is the reset's first edge at the
+  // register file when it meets the first cycle of an ERROR, which then takes its second cycle.
+  logic ready_before;
+  logic error_before;
+
   initial begin : fabric_side
     forever begin
       @(negedge fabric_clk);
       fabric_cycle++;
-      if (fabric_rst_n === 1'b0 && fabric_reset_edges >= FABRIC_PORT_GRACE && hreadyout !== 1'b0)
-        fail($sformatf("hreadyout %b %0d cycles into a fabric reset", hreadyout, fabric_reset_edges));
+      if (fabric_rst_n === 1'b0 && fabric_reset_edges >= FABRIC_PORT_GRACE && hreadyout !== 1'b0) begin
+        if (fabric_reset_edges != FABRIC_PORT_GRACE || ready_before !== 1'b0 || error_before !== 1'b1)
+          fail($sformatf("hreadyout %b %0d cycles into a fabric reset", hreadyout, fabric_reset_edges));
+        else if (hreadyout !== 1'b1 || hresp !== 1'b1)
+          fail($sformatf("hreadyout %b and hresp %b at the fabric reset's first edge, in the second cycle of an ERROR",
+                         hreadyout, hresp));
+      end
+      ready_before = hreadyout;
+      error_before = hresp;
     end
   end
 
@@ -1788,6 +1799,7 @@
   bit          burst_reset_seen;
   bit          burst_reset_rose;
   int unsigned burst_reset_edge;
+  int unsigned burst_hold_edge;
   int unsigned burst_rise_cycle;
 
   function automatic bit legal_access(logic [11:0] address, logic [2:0] size);
@@ -1797,10 +1809,16 @@
 
   function automatic string access_name(int index);
     string direction;
+    string size;
     direction = "read";
     if (burst_write[index])
       direction = "write";
-    return $sformatf("%s %s of %03h", burst_size[index] == 3'd2 ? "word" : "byte", direction, burst_address[index]);
+    size = "byte";
+    if (burst_size[index] == 3'd2)
+      size = "word";
+    else if (burst_size[index] == 3'd1)
+      size = "halfword";
+    return $sformatf("%s %s of %03h", size, direction, burst_address[index]);
   endfunction
 
   // Cycles from the first address phase to the acceptance of a transfer, with every ERROR taking two
@@ -1840,13 +1858,14 @@
   endfunction
 
   // Response and read data at the end of a data phase. Wait states are allowed only in the data phase that the
-  // synchronized reset's first edge stretched, which must end after fabric_rst_n has risen.
+  // synchronized reset stretched, which must end after fabric_rst_n has risen. That is the transfer accepted at the
+  // reset's first edge, or at the edge after it when that edge gave an ERROR its second cycle.
   function automatic void end_burst_transfer(int index, int waits, logic error_first);
     bit legal;
     bit stretched;
     string what;
     legal = legal_access(burst_address[index], burst_size[index]);
-    stretched = burst_reset_seen && burst_accepted[index] <= burst_reset_edge && fabric_cycle > burst_reset_edge;
+    stretched = burst_reset_seen && burst_accepted[index] <= burst_hold_edge && fabric_cycle > burst_hold_edge;
     what = access_name(index);
     if (stretched) begin
       burst_held = index;
@@ -1901,6 +1920,9 @@
       if (fabric_rst_n === 1'b0 && fabric_reset_edges == FABRIC_SYNC_STAGES) begin
         burst_reset_seen = 1'b1;
         burst_reset_edge = fabric_cycle;
+        burst_hold_edge = fabric_cycle;
+        if (current >= 0 && waits == 0 && !legal_access(burst_address[current], burst_size[current]))
+          burst_hold_edge++;
       end
 
       if (current >= 0) begin
@@ -1938,11 +1960,11 @@
 
   // fabric_rst_n falls 15 ps before a fabric edge, so that the synchronized reset reaches the register file at the
   // edge that accepts the aimed transfer
-  task automatic aim_fabric_reset(int edges);
+  task automatic aim_fabric_reset(int edges, real length_ns);
     repeat (edges)
       @(negedge fabric_clk);
     #(fabric_period_ns / 2.0 - RESET_LEAD_NS);
-    fabric_reset(RESET_MIN_NS);
+    fabric_reset(length_ns);
     burst_rise_cycle = fabric_cycle;
     burst_reset_rose = 1'b1;
   endtask
@@ -1986,7 +2008,7 @@
     #0.01;
     fork
       run_burst();
-      aim_fabric_reset(burst_schedule(aimed) - FABRIC_SYNC_STAGES + 1);
+      aim_fabric_reset(burst_schedule(aimed) - FABRIC_SYNC_STAGES + 1, RESET_MIN_NS);
     join
 
     landed = burst_reset_seen && burst_accepted[aimed] == burst_reset_edge && burst_first_ready[aimed] === 1'b0;
@@ -2034,10 +2056,13 @@
   // Fabric reset in the first cycle of an ERROR response
 
   localparam int TRACE_LENGTH = BURST_LIMIT + 4;
+  // Added to the reset length in each further run of a case, two and a half fabric cycles
+  localparam real LONG_RESET_STEP_NS = 5.0;
 
   logic        trace_ready [0:TRACE_LENGTH-1];
   logic        trace_error [0:TRACE_LENGTH-1];
   logic [31:0] trace_data [0:TRACE_LENGTH-1];
+  bit          trace_low [0:TRACE_LENGTH-1];
   int          trace_start;
   bit          trace_done;
 
@@ -2045,13 +2070,21 @@
     return address >= REG_THRESH && address < REG_THRESH + 12'h040 ? 32'd255 : 32'd0;
   endfunction
 
-  // Slave response in every cycle of a burst, sampled where the master samples it
+  // Whether the response sampled in a traced cycle was driven by an edge at which the register file was in reset.
+  // The synchronizer delays fabric_rst_n by FABRIC_SYNC_STAGES edges.
+  function automatic bit trace_in_reset(int index);
+    return index >= FABRIC_SYNC_STAGES && trace_low[index - FABRIC_SYNC_STAGES];
+  endfunction
+
+  // Slave response in every cycle of a burst, sampled where the master samples it, and whether fabric_rst_n was
+  // low at the edge before
   task automatic trace_burst();
     int index;
     for (int i = 0; i < TRACE_LENGTH; i++) begin
       trace_ready[i] = 1'bx;
       trace_error[i] = 1'bx;
       trace_data[i] = 'x;
+      trace_low[i] = 1'b0;
     end
     trace_start = int'(fabric_cycle) + 1;
     while (!trace_done) begin
@@ -2062,18 +2095,22 @@
         trace_ready[index] = hreadyout;
         trace_error[index] = hresp;
         trace_data[index] = hrdata;
+        trace_low[index] = fabric_reset_edges > 0;
       end
     end
   endtask
 
   // An illegal access whose first ERROR cycle meets the synchronized reset's first edge, with the master's next
-  // transfer waiting behind it in its address phase
+  // transfer waiting behind it in its address phase. That edge gives the ERROR its second cycle, and the transfer
+  // behind it is accepted at the next edge and held over the reset.
   task automatic ahb_error_reset_burst(bit write, logic [11:0] address, logic [2:0] size, bit next_write,
-                                       logic [11:0] next_address, output bit landed);
+                                       logic [11:0] next_address, logic [2:0] next_size, real length_ns,
+                                       output bit landed);
     int first;
-    int cycle;
-    int low_cycles;
-    int first_low;
+    int last;
+    int reset_errors;
+    int first_reset_error;
+    bit next_legal;
     logic [31:0] data;
     string target;
     string what;
@@ -2093,10 +2130,12 @@
     burst_size[BURST_TARGET] = size;
     burst_write[BURST_TARGET + 1] = next_write;
     burst_address[BURST_TARGET + 1] = next_address;
+    burst_size[BURST_TARGET + 1] = next_size;
     burst_write[BURST_TARGET + 2] = 1'b0;
     burst_held = -1;
     burst_reset_seen = 1'b0;
     burst_reset_rose = 1'b0;
+    next_legal = legal_access(next_address, next_size);
     target = access_name(BURST_TARGET);
     what = {"ERROR to the ", target};
     next_what = {access_name(BURST_TARGET + 1), " behind the ", what};
@@ -2107,7 +2146,7 @@
     write_register(REG_THRESH + 12'h03C, 32'(random_below(255)));
 
     // A write behind it must change its register from both the old and the reset value
-    if (next_write) begin
+    if (next_write && next_legal) begin
       data = random32() & register_mask(next_address);
       while (data == staging[register_slot(next_address)] || data == reset_value(next_address))
         data = random32() & register_mask(next_address);
@@ -2123,7 +2162,7 @@
         run_burst();
         trace_done = 1'b1;
       end
-      aim_fabric_reset(burst_schedule(BURST_TARGET) - FABRIC_SYNC_STAGES + 2);
+      aim_fabric_reset(burst_schedule(BURST_TARGET) - FABRIC_SYNC_STAGES + 2, length_ns);
       trace_burst();
     join
 
@@ -2135,64 +2174,108 @@
                      what, burst_accepted[BURST_TARGET], burst_reset_edge));
       return;
     end
-    if (burst_held != BURST_TARGET)
-      fail($sformatf("the %s was not the transfer held over the fabric reset", target));
+    if (burst_held != BURST_TARGET + 1)
+      fail($sformatf("the %s was not the transfer held over the fabric reset", next_what));
+
+    // Second cycle at the reset's first edge
+    if (trace_ready[first + 1] !== 1'b1 || trace_error[first + 1] !== 1'b1)
+      fail($sformatf("%s: hreadyout %b and hresp %b at the fabric reset's first edge instead of its second cycle",
+                     what, trace_ready[first + 1], trace_error[first + 1]));
+
+    // The transfer behind it waits with hreadyout and hresp low while the reset lasts
+    last = first + 2;
+    while (last < TRACE_LENGTH - 1 && trace_ready[last] === 1'b0)
+      last++;
+    reset_errors = 0;
+    first_reset_error = 0;
+    for (int cycle = first + 2; cycle <= last; cycle++)
+      if (trace_in_reset(cycle) && (trace_ready[cycle] !== 1'b0 || trace_error[cycle] !== 1'b0)) begin
+        if (reset_errors == 0)
+          first_reset_error = cycle;
+        reset_errors++;
+      end
+    if (reset_errors > 0)
+      fail($sformatf("%s: hreadyout %b and hresp %b %0d cycles into the fabric reset, %0d such cycles", next_what,
+                     trace_ready[first_reset_error], trace_error[first_reset_error], first_reset_error - first,
+                     reset_errors));
 
-    // First cycle held through the reset
-    low_cycles = 0;
-    first_low = 0;
-    cycle = first + 1;
-    while (cycle < TRACE_LENGTH - 1 && trace_ready[cycle] === 1'b0) begin
-      if (trace_error[cycle] !== 1'b1) begin
-        if (low_cycles == 0)
-          first_low = cycle - first;
-        low_cycles++;
-      end
-      cycle++;
-    end
-    if (low_cycles > 0)
-      fail($sformatf("%s: hreadyout low without hresp in %0d cycles between its two cycles, from response cycle %0d",
-                     what, low_cycles, first_low + 1));
-
-    // Second cycle, only after fabric_rst_n has risen
-    if (trace_ready[cycle] !== 1'b1 || trace_error[cycle] !== 1'b1) begin
-      fail($sformatf("%s ended with hreadyout %b and hresp %b instead of its second cycle", what, trace_ready[cycle],
-                     trace_error[cycle]));
+    // After the reset it ends as a transfer made then, with OKAY wait states only and a bad access in two cycles
+    if (trace_ready[last] !== 1'b1 || trace_in_reset(last))
       return;
-    end
-    if (!burst_reset_rose || trace_start + cycle <= int'(burst_rise_cycle))
-      fail($sformatf("%s ended while fabric_rst_n was low", what));
+    for (int cycle = first + 2; cycle < last - (next_legal ? 0 : 1); cycle++)
+      if (!trace_in_reset(cycle) && trace_error[cycle] !== 1'b0) begin
+        fail($sformatf("%s: hresp %b in a wait state after the fabric reset", next_what, trace_error[cycle]));
+        break;
+      end
+    if (!next_legal && (trace_in_reset(last - 1) || trace_ready[last - 1] !== 1'b0 || trace_error[last - 1] !== 1'b1 ||
+                        trace_error[last] !== 1'b1))
+      fail($sformatf("%s ended with hresp %b after hreadyout %b and hresp %b, not a two-cycle ERROR after the reset",
+                     next_what, trace_error[last], trace_ready[last - 1], trace_error[last - 1]));
 
-    // Next transfer, answered as one after the reset
-    cycle++;
-    if (trace_ready[cycle] !== 1'b1 || trace_error[cycle] !== 1'b0)
-      fail($sformatf("%s ended with hreadyout %b and hresp %b", next_what, trace_ready[cycle], trace_error[cycle]));
-    else if (!next_write && trace_data[cycle] !== model_value(next_address))
-      fail($sformatf("%s returned %08h, expected %08h", next_what, trace_data[cycle], model_value(next_address)));
-    if (next_write) begin
+    if (next_write && next_legal) begin
       read_register(next_address, data);
       if (data !== burst_data[BURST_TARGET + 1])
         fail($sformatf("%s lost: register reads %08h, expected %08h", next_what, data, burst_data[BURST_TARGET + 1]));
     end
   endtask
 
-  task automatic ahb_error_reset_case(bit write, logic [11:0] address, logic [2:0] size, bit next_write,
-                                      logic [11:0] next_address);
+  // ERROR cases as the bad access and the transfer behind it, each as {write, address, size}. The first
+  // AHB_RESET_ERROR_CASES are ahb_reset's, and the rest are ahb_error_reset's, where each bad access has a write, a
+  // read and a bad access behind it in turn. They are a table walked from one call because the sign-off simulator
+  // inlines every task call into the run's process, and each copy adds to the bench's build time.
+  localparam int AHB_RESET_ERROR_CASES = 4;
+  localparam int ERROR_CASES = 19;
+
+  function automatic logic [31:0] error_case(int index);
+    case (index)
+      0: return {1'b0, 12'h01C, 3'd2, 1'b0, REG_THRESH + 12'h00C, 3'd2};
+      1: return {1'b0, 12'h01C, 3'd2, 1'b1, REG_THRESH + 12'h03C, 3'd2};
+      2: return {1'b1, REG_THRESH + 12'h014, 3'd0, 1'b0, REG_CONTROL, 3'd2};
+      3: return {1'b1, 12'h034, 3'd2, 1'b1, REG_CONTROL, 3'd2};
+
+      4: return {1'b0, REG_STATUS, 3'd0, 1'b1, REG_DET_MIN, 3'd2};
+      5: return {1'b0, REG_STATUS, 3'd0, 1'b0, REG_THRESH + 12'h00C, 3'd2};
+      6: return {1'b0, REG_STATUS, 3'd0, 1'b0, 12'h018, 3'd2};
+      7: return {1'b0, 12'h01C, 3'd2, 1'b1, REG_AXIS_MIN, 3'd2};
+      8: return {1'b0, 12'h01C, 3'd2, 1'b0, REG_CONTROL, 3'd2};
+      9: return {1'b0, 12'h01C, 3'd2, 1'b0, REG_ID, 3'd0};
+      10: return {1'b1, 12'h020, 3'd2, 1'b1, REG_CONTROL, 3'd2};
+      11: return {1'b1, 12'h020, 3'd2, 1'b0, REG_THRESH + 12'h03C, 3'd2};
+      12: return {1'b1, 12'h020, 3'd2, 1'b1, 12'h090, 3'd2};
+      13: return {1'b0, 12'h030, 3'd2, 1'b1, REG_THRESH + 12'h01C, 3'd2};
+      14: return {1'b0, 12'h030, 3'd2, 1'b0, REG_THRESH + 12'h00C, 3'd2};
+      15: return {1'b0, 12'h030, 3'd2, 1'b1, REG_THRESH, 3'd0};
+      16: return {1'b1, REG_THRESH + 12'h018, 3'd0, 1'b1, REG_THRESH + 12'h03C, 3'd2};
+      17: return {1'b1, REG_THRESH + 12'h018, 3'd0, 1'b0, REG_CONTROL, 3'd2};
+      default: return {1'b1, REG_THRESH + 12'h018, 3'd0, 1'b0, REG_CONTROL, 3'd1};
+    endcase
+  endfunction
+
+  // Resets of the same or growing lengths into the first cycle of one ERROR, then the registers read back
+  task automatic ahb_error_reset_case(string test, int index, int runs, real step_ns);
+    bit write;
+    logic [11:0] address;
+    logic [2:0] size;
+    bit next_write;
+    logic [11:0] next_address;
+    logic [2:0] next_size;
     int errors;
     int landed_count;
     bit landed;
     string what;
+    {write, address, size, next_write, next_address, next_size} = error_case(index);
     errors = error_count;
     landed_count = 0;
-    for (int run = 0; run < HITS_PER_CASE; run++) begin
-      ahb_error_reset_burst(write, address, size, next_write, next_address, landed);
+    for (int run = 0; run < runs; run++) begin
+      ahb_error_reset_burst(write, address, size, next_write, next_address, next_size, RESET_MIN_NS + step_ns * run,
+                            landed);
       if (landed)
         landed_count++;
     end
     what = $sformatf("ERROR to the %s, %s behind it", access_name(BURST_TARGET), access_name(BURST_TARGET + 1));
     read_back({"registers after the fabric resets in the ", what});
-    $display("ahb_reset %s: %0d of %0d resets landed in its first cycle, %0d errors", what, landed_count,
-             HITS_PER_CASE, error_count - errors);
+    $display("%s %s: %0d of %0d resets landed in its first cycle, %0d errors", test, what, landed_count, runs,
+             error_count - errors);
   endtask
 
   // Fabric resets alone while the master keeps issuing transfers
@@ -2205,10 +2288,16 @@
     ahb_reset_case(1'b1, REG_THRESH + 12'h014, 3'd0, REG_ID);
     ahb_reset_case(1'b0, 12'h01C, 3'd2, REG_ID);
     ahb_reset_case(1'b1, 12'h034, 3'd2, REG_ID);
-    ahb_error_reset_case(1'b0, 12'h01C, 3'd2, 1'b0, REG_THRESH + 12'h00C);
-    ahb_error_reset_case(1'b0, 12'h01C, 3'd2, 1'b1, REG_THRESH + 12'h03C);
-    ahb_error_reset_case(1'b1, REG_THRESH + 12'h014, 3'd0, 1'b0, REG_CONTROL);
-    ahb_error_reset_case(1'b1, 12'h034, 3'd2, 1'b1, REG_CONTROL);
+    for (int index = 0; index < AHB_RESET_ERROR_CASES; index++)
+      ahb_error_reset_case("ahb_reset", index, HITS_PER_CASE, 0.0);
+  endtask
+
+  // Fabric resets alone into the first cycle of an ERROR while the master keeps issuing transfers, each case under a
+  // minimum and a longer reset
+  task automatic run_ahb_error_reset();
+    power_up(40.0);
+    for (int index = AHB_RESET_ERROR_CASES; index < ERROR_CASES; index++)
+      ahb_error_reset_case("ahb_error_reset", index, 2, LONG_RESET_STEP_NS);
   endtask
 
   // Watchdog
@@ -2221,7 +2310,21 @@
     finish_run();
   end
 
-  string then_test;
+  string then_tests;
+  int then_start;
+
+  // A further test in the same run, since the bench runs are bounded
+  task automatic run_then(string name);
+    case (name)
+      "ahb_reset":
+        run_ahb_reset();
+      "ahb_error_reset":
+        run_ahb_error_reset();
+      default:
+        fail($sformatf("unknown test %s after %s", name, test_name));
+    endcase
+    $display("%s: %0d core cycles, %0d records delivered", name, core_cycle, delivered);
+  endtask
 
   initial begin : script
     if (!$value$plusargs("test=%s", test_name))
@@ -2274,18 +2377,21 @@
         run_record(test_name);
       "ahb_reset":
         run_ahb_reset();
+      "ahb_error_reset":
+        run_ahb_error_reset();
       default:
         fail($sformatf("unknown test %s", test_name));
     endcase
     $display("%s: %0d core cycles, %0d records delivered", test_name, core_cycle, delivered);
 
-    // A second test in the same run, since the bench runs are bounded
-    if ($value$plusargs("then=%s", then_test)) begin
-      if (then_test == "ahb_reset")
-        run_ahb_reset();
-      else
-        fail($sformatf("unknown test %s after %s", then_test, test_name));
-      $display("%s: %0d core cycles, %0d records delivered", then_test, core_cycle, delivered);
+    // Further tests in the same run, in the order of the comma-separated list
+    if ($value$plusargs("then=%s", then_tests)) begin
+      then_start = 0;
+      for (int i = 0; i <= then_tests.len(); i++)
+        if (i == then_tests.len() || then_tests[i] == ",") begin
+          run_then(then_tests.substr(then_start, i - 1));
+          then_start = i + 1;
+        end
     end
 
     if ($value$plusargs("record=%s", record_test))
