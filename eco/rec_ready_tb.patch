Record port runs of release 1.2 for the top bench: cp -r tb X && cd X && patch -p2 < eco/rec_ready_tb.patch
Hunks that change lines of the existing runs, neither changing what those runs drive or judge:
@@ -582 rec_ready comes from next_rec_ready(), whose default arm is the old expression with the same random draws
@@ -1180 run_case judges top_backlog the way it judges top_storm, as a subsequence with lost counts

--- a/tb/ddb_top_tb.sv
+++ b/tb/ddb_top_tb.sv
@@ -19,6 +19,7 @@
   // synchronizer and three tree stages, and hreadyout after the fabric synchronizer alone.
   localparam int PORT_GRACE = 6;
   localparam int FABRIC_PORT_GRACE = 3;
+  localparam int PORT_RELEASE_EDGES = 5;
   localparam int FIRST_ACCESS_LIMIT = 6;
 
   // A line's window is swept about three lines after the line arrives, so its records are surely out 650 cycles later.
@@ -121,6 +122,7 @@
 
   // Run selection
   string test_name;
+  string record_test;
   int seed;
 
   // Clocks, with the fabric clock at a phase of its own
@@ -411,6 +413,18 @@
   logic [63:0] rec_data_prev;
   bit rec_reset_between;
 
+  // rec_ready patterns
+  localparam int READY_STALLS = 0;
+  localparam int READY_HIGH = 1;
+  localparam int READY_TOGGLE = 2;
+  localparam int READY_RANDOM = 3;
+  localparam int READY_HELD = 4;
+  int ready_mode = READY_STALLS;
+  int ready_percent = 100;
+  bit ready_released = 1'b0;
+  bit release_at_port = 1'b0;
+  int unsigned core_release_edges = 0;
+
   function automatic void drive_source(bit die);
     bit presenting;
     int pointer;
@@ -533,6 +547,20 @@
     end
   endfunction
 
+  // The stalls of the case and generated runs draw their random numbers as before, so those runs see the same
+  // stimulus.
+  function automatic logic next_rec_ready();
+    if (release_at_port && core_rst_n === 1'b1 && core_release_edges >= PORT_RELEASE_EDGES)
+      ready_released = 1'b1;
+    case (ready_mode)
+      READY_HIGH: return 1'b1;
+      READY_TOGGLE: return !rec_ready;
+      READY_RANDOM: return chance(ready_percent);
+      READY_HELD: return ready_released;
+      default: return full_rate ? 1'b1 : !chance(rec_stall_percent);
+    endcase
+  endfunction
+
   initial begin : core_side
     sources_running = 1'b0;
     die_hold = 1'b0;
@@ -582,7 +610,7 @@
       rec_reset_between = core_rst_n !== 1'b1;
 
       // Records
-      rec_ready = full_rate ? 1'b1 : !chance(rec_stall_percent);
+      rec_ready = next_rec_ready();
       if (judge_core && rec_valid === 1'b1 && rec_ready)
         take_record(rec_data);
       rec_valid_prev = rec_valid;
@@ -610,6 +638,9 @@
   always @(posedge core_clk)
     core_reset_edges = core_rst_n === 1'b0 ? core_reset_edges + 1 : 0;
 
+  always @(posedge core_clk)
+    core_release_edges = core_rst_n === 1'b1 ? core_release_edges + 1 : 0;
+
   always @(posedge fabric_clk)
     fabric_reset_edges = fabric_rst_n === 1'b0 ? fabric_reset_edges + 1 : 0;
 
@@ -1180,7 +1211,7 @@
     bit storm;
     int previous_tile;
     directory = {"tests/cases/top_", name, "/"};
-    storm = name == "storm";
+    storm = name == "storm" || name == "backlog";
     for (int i = 0; i < 20; i++)
       counts[i] = 0;
     $readmemh({directory, "count.hex"}, counts);
@@ -1499,6 +1530,245 @@
     match_generated();
   endtask
 
+  // Record port runs
+
+  localparam int TILE_RECORDS_HELD = 8;
+  localparam int BACKLOG_RUN = 128;
+  localparam int BACKLOG_RUN_LINE = 2;
+  localparam int BACKLOG_RELEASE_LINE = 9;
+  localparam int MERGE_RECORDS_HELD = 18;
+
+  int merge_held;
+  int delivered_at_reset;
+
+  // Bench state as at time 0, so that a record run can follow another run in the same simulation
+  task automatic restart_bench();
+    @(posedge core_clk);
+    #(core_period_ns / 4.0);
+    judge_core = 1'b0;
+    sources_running = 1'b0;
+    die_hold = 1'b0;
+    ref_hold = 1'b0;
+    die_presenting = 1'b0;
+    ref_presenting = 1'b0;
+    die_pointer = 0;
+    ref_pointer = 0;
+    die_gap = 0;
+    ref_gap = 0;
+    last_beat_cycle = 0;
+    last_record_cycle = 0;
+    delivered = 0;
+    epoch = 0;
+    for (int s = 0; s < MAX_SWATHS; s++) begin
+      swath_epoch[s] = -1;
+      swath_start_cycle[s] = 0;
+    end
+    for (int n = 0; n < MAX_SWATHS * MAX_SWATH_LINES; n++) begin
+      line_done_die[n] = 0;
+      line_done_ref[n] = 0;
+    end
+    for (int e = 0; e < MAX_EPOCHS; e++) begin
+      epoch_end_cycle[e] = 0;
+      epoch_reset_end[e] = 1'b0;
+    end
+    for (int t = 0; t < TILES; t++)
+      received_count[t] = 0;
+    rec_valid_prev = 1'b0;
+    generated = 1'b0;
+    full_rate = 1'b1;
+    event_count = 0;
+    commits_uncertain = 1'b0;
+    swath_count = 0;
+    ready_released = 1'b0;
+    release_at_port = 1'b0;
+    delivered_at_reset = 0;
+  endtask
+
+  // Rate with rec_ready high
+  function automatic void check_run_rate();
+    int count;
+    int unsigned first_cycle;
+    int unsigned last_cycle;
+    count = 0;
+    first_cycle = 0;
+    last_cycle = 0;
+    for (int n = 0; n < received_count[0]; n++)
+      if (int'(received[n][26:11]) == BACKLOG_RUN_LINE) begin
+        if (count == 0)
+          first_cycle = received_cycle[n];
+        last_cycle = received_cycle[n];
+        count++;
+      end
+    $display("tile 0's run: %0d records in %0d cycles at rec_*", count, last_cycle - first_cycle + 1);
+    $display("FIGURE record_run_cycles %0d", last_cycle - first_cycle + 1);
+    if (case_loss_total != 0 || case_tail_loss != 0)
+      fail($sformatf("%0d records lost with rec_ready high", case_loss_total + case_tail_loss));
+    if (count != BACKLOG_RUN || last_cycle - first_cycle + 1 != BACKLOG_RUN)
+      fail($sformatf("tile 0's run of %0d took %0d cycles for %0d records at rec_* with rec_ready high", BACKLOG_RUN,
+                     last_cycle - first_cycle + 1, count));
+  endfunction
+
+  // Records kept and lost behind rec_ready
+  function automatic void check_backlog();
+    int kept;
+    int expected_kept;
+    kept = 0;
+    while (kept < received_count[0] && received[kept][63:56] == 8'd0)
+      kept++;
+    expected_kept = TILE_RECORDS_HELD + merge_held;
+    $display("backlog: %0d records kept and %0d lost of tile 0's run of %0d, %0d kept expected", kept,
+             case_loss_total, BACKLOG_RUN, expected_kept);
+    $display("FIGURE records_held %0d", kept);
+    $display("FIGURE records_lost %0d", case_loss_total);
+    if (kept != expected_kept)
+      fail($sformatf("%0d records kept behind rec_ready, expected %0d", kept, expected_kept));
+    if (case_loss_total != BACKLOG_RUN - expected_kept || case_tail_loss != 0)
+      fail($sformatf("%0d records flagged lost and %0d unflagged, expected %0d and 0", case_loss_total, case_tail_loss,
+                     BACKLOG_RUN - expected_kept));
+    if (kept > 0 && received_cycle[kept - 1] - received_cycle[0] + 1 != 32'(kept))
+      fail($sformatf("the %0d kept records took %0d cycles at rec_* after rec_ready rose", kept,
+                     received_cycle[kept - 1] - received_cycle[0] + 1));
+  endfunction
+
+  // Bursts in tile 0
+  task automatic start_burst_run(int swaths);
+    generated = 1'b1;
+    plan_swaths(swaths, 6);
+    for (int s = 1; s < swaths; s += 2) begin
+      burst_line[s] = 1;
+      burst_strip[s] = 0;
+    end
+    expect_all_swaths();
+    power_up(40.0);
+    write_set(SET_A);
+    commit();
+    wait_settled("commit");
+    sources_running = 1'b1;
+  endtask
+
+  function automatic int burst_records_taken(int swath);
+    int count;
+    count = 0;
+    for (int n = 0; n < received_count[burst_strip[swath]]; n++)
+      if (received_epoch[burst_strip[swath] * TILE_RECEIVED + n] == swath_epoch[swath] &&
+          received_cycle[burst_strip[swath] * TILE_RECEIVED + n] > swath_start_cycle[swath] &&
+          int'(received[burst_strip[swath] * TILE_RECEIVED + n][26:11]) == burst_line[swath])
+        count++;
+    return count;
+  endfunction
+
+  task automatic wait_burst(int swath, int records);
+    while (swath_epoch[swath] != epoch || burst_records_taken(swath) < records)
+      @(negedge core_clk);
+  endtask
+
+  // Counters after a core reset
+  task automatic check_epoch_counters(string what);
+    int since;
+    since = 0;
+    for (int n = 0; n < TILES * TILE_RECEIVED; n++)
+      if (n % TILE_RECEIVED < received_count[n / TILE_RECEIVED] && received_epoch[n] == epoch)
+        since++;
+    wait_core_cycles(300);
+    expect_register(REG_RECORDS, 32'(since), what);
+    expect_register(REG_LOST, 32'd0, what);
+  endtask
+
+  // Core reset with a burst held, after an odd or an even count of records taken since the last reset
+  task automatic hold_and_reset(int swath, int parity);
+    wait_burst(swath, 4);
+    while ((delivered - delivered_at_reset) % 2 != parity)
+      @(negedge core_clk);
+
+    // Twelve cycles fill the stage and part of the FIFO, well short of a loss in tile 0
+    ready_released = 1'b0;
+    wait_core_cycles(12);
+    if (rec_valid !== 1'b1)
+      fail("no record offered while rec_ready is held");
+
+    // rec_ready rises in the first cycle after the port's reset ends
+    release_at_port = 1'b1;
+    core_reset(RESET_MIN_NS + 5.0);
+    delivered_at_reset = delivered;
+    wait (ready_released);
+    release_at_port = 1'b0;
+    repeat (4) begin
+      if (rec_valid !== 1'b0)
+        fail("record offered from before the core reset");
+      @(negedge core_clk);
+    end
+    wait_settled("after the core reset");
+  endtask
+
+  task automatic run_port_reset();
+    ready_mode = READY_HELD;
+    ready_released = 1'b1;
+    start_burst_run(6);
+    hold_and_reset(1, 1);
+    hold_and_reset(3, 0);
+    drain(400, 20000);
+    match_generated();
+    check_epoch_counters("records after the core resets");
+  endtask
+
+  // Core reset in mid-transfer
+  task automatic run_transfer_reset();
+    ready_mode = READY_HIGH;
+    start_burst_run(4);
+    wait_burst(1, 40);
+    #0.123;
+    if (rec_valid !== 1'b1)
+      fail("no transfer under way at the core reset");
+    core_reset(RESET_MIN_NS + 5.0);
+    wait_settled("after the core reset in mid-transfer");
+    drain(400, 20000);
+    match_generated();
+    check_epoch_counters("records after the core reset in mid-transfer");
+  endtask
+
+  // Record run selection
+  task automatic run_record(string name);
+    restart_bench();
+    if (!$value$plusargs("merge_held=%d", merge_held))
+      merge_held = MERGE_RECORDS_HELD;
+    case (name)
+      "high": begin
+        ready_mode = READY_HIGH;
+        run_case("backlog");
+        check_run_rate();
+      end
+      "toggle": begin
+        ready_mode = READY_TOGGLE;
+        run_case("backlog");
+      end
+      "random": begin
+        if (!$value$plusargs("ready_percent=%d", ready_percent))
+          ready_percent = 50;
+        $display("rec_ready high in %0d%% of the cycles", ready_percent);
+        ready_mode = READY_RANDOM;
+        run_case("backlog");
+      end
+      "backlog": begin
+        ready_mode = READY_HELD;
+        fork
+          begin
+            wait (die_pointer >= BACKLOG_RELEASE_LINE * LINE_BEATS);
+            ready_released = 1'b1;
+          end
+        join_none
+        run_case("backlog");
+        check_backlog();
+      end
+      "port_reset":
+        run_port_reset();
+      "reset_transfer":
+        run_transfer_reset();
+      default:
+        fail($sformatf("unknown record run %s", name));
+    endcase
+    $display("record run %s: %0d core cycles, %0d records delivered", name, core_cycle, delivered);
+  endtask
+
   // Watchdog
   initial begin
     real limit_ns;
@@ -1556,10 +1826,14 @@
         generated = 1'b1;
         run_commit_sweep();
       end
+      "high", "toggle", "random", "backlog", "port_reset", "reset_transfer":
+        run_record(test_name);
       default:
         fail($sformatf("unknown test %s", test_name));
     endcase
     $display("%s: %0d core cycles, %0d records delivered", test_name, core_cycle, delivered);
+    if ($value$plusargs("record=%s", record_test))
+      run_record(record_test);
     finish_run();
   end
 
