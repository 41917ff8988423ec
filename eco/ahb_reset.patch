--- a/rtl/top/ddb_regs.sv
+++ b/rtl/top/ddb_regs.sv
@@ -5,6 +5,13 @@
 // and return the state after every earlier write, so a read that follows a
 // write to the same register gets the written value through a bypass. Counter,
 // READY and APPLIED copies are loaded from the core's snapshots.
+//
+// A transfer accepted at the edge where the fabric reset reaches this block
+// has its data phase stretched by hreadyout low. Its decode and address are
+// held over the reset, and once the reset ends the transfer ends as one made
+// then: a write takes effect, a read returns its own register, and a bad
+// access gets its two-cycle ERROR. While the core reset is held as well (as
+// at power-up) nothing is held.
 module ddb_regs (
   input  logic         clk,
   input  logic         rst_n,
@@ -72,15 +79,57 @@
   assign good_access = access & hsize == 3'b010 & mapped;
   assign bad_access = access & ~(hsize == 3'b010 & mapped);
 
+  // Transfers held over a fabric reset
+  // Each pending flag holds the decode of a transfer accepted while the reset
+  // holds hreadyout low, and data_address holds the word address of the
+  // transfer in its data phase. Only the reset of both domains clears them.
+  logic       hold_clear;
+  logic       pending_control;
+  logic       pending_det_min;
+  logic       pending_axis_min;
+  logic       pending_threshold;
+  logic       pending_commit;
+  logic       pending_read;
+  logic       pending_bad;
+  logic [5:0] data_address;
+
+  assign hold_clear = ~rst_n & ~core_reset_n;
+
+  always_ff @(posedge clk) begin
+    if (hold_clear || rst_n) begin
+      pending_control <= 1'b0;
+      pending_det_min <= 1'b0;
+      pending_axis_min <= 1'b0;
+      pending_threshold <= 1'b0;
+      pending_commit <= 1'b0;
+      pending_read <= 1'b0;
+      pending_bad <= 1'b0;
+    end else if (hready) begin
+      pending_control <= good_access & hwrite & is_control;
+      pending_det_min <= good_access & hwrite & is_det_min;
+      pending_axis_min <= good_access & hwrite & is_axis_min;
+      pending_threshold <= good_access & hwrite & is_threshold;
+      pending_commit <= good_access & hwrite & is_commit;
+      pending_read <= good_access & ~hwrite;
+      pending_bad <= bad_access;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (hready)
+      data_address <= haddr[7:2];
+  end
+
   // Response
   // ERROR takes two cycles, first with hreadyout low and then high. hreadyout
-  // is also low in reset, but with hresp low, so the second branch only ever
-  // follows an error.
+  // is also low in reset, with hresp low unless the first cycle of an ERROR
+  // was under way, which then goes on until the reset ends. A bad access held
+  // over the reset starts its ERROR at the first edge out of reset.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       hreadyout <= 1'b0;
-      hresp <= 1'b0;
-    end else if (bad_access) begin
+      hresp <= hresp & ~hreadyout & ~hold_clear;
+    end else if (bad_access | pending_bad) begin
       hreadyout <= 1'b0;
       hresp <= 1'b1;
     end else if (hresp && !hreadyout) begin
@@ -93,6 +142,9 @@
   end
 
   // Data phase of writes
+  // Each flag is high in the last cycle of a write's data phase: the cycle
+  // after its address phase, or the first cycle out of reset for a write
+  // held over the reset.
   logic       write_control;
   logic       write_det_min;
   logic       write_axis_min;
@@ -108,17 +160,15 @@
       write_threshold <= 1'b0;
       write_commit <= 1'b0;
     end else begin
-      write_control <= good_access & hwrite & is_control;
-      write_det_min <= good_access & hwrite & is_det_min;
-      write_axis_min <= good_access & hwrite & is_axis_min;
-      write_threshold <= good_access & hwrite & is_threshold;
-      write_commit <= good_access & hwrite & is_commit;
+      write_control <= good_access & hwrite & is_control | pending_control;
+      write_det_min <= good_access & hwrite & is_det_min | pending_det_min;
+      write_axis_min <= good_access & hwrite & is_axis_min | pending_axis_min;
+      write_threshold <= good_access & hwrite & is_threshold | pending_threshold;
+      write_commit <= good_access & hwrite & is_commit | pending_commit;
     end
   end
 
-  always_ff @(posedge clk) begin
-    write_threshold_index <= haddr[5:2];
-  end
+  assign write_threshold_index = data_address[3:0];
 
   assign commit = write_commit;
 
@@ -256,7 +306,28 @@
   // Read data
   // A read in the data phase of a write to the same register returns the
   // written field, and a STATUS read in the data phase of a COMMIT already
-  // shows the new generation.
+  // shows the new generation. A read held over the reset is served from its
+  // own address at the first edge out of reset.
+  logic [5:0]  read_word;
+  logic        read_low_page;
+  logic        read_id;
+  logic        read_status;
+  logic        read_control;
+  logic        read_det_min;
+  logic        read_axis_min;
+  logic        read_threshold;
+  logic        read_counter;
+
+  assign read_word = pending_read ? data_address : haddr[7:2];
+  assign read_low_page = pending_read | low_page;
+  assign read_id = read_low_page && read_word == 6'h00;
+  assign read_status = read_low_page && read_word == 6'h01;
+  assign read_control = read_low_page && read_word == 6'h03;
+  assign read_det_min = read_low_page && read_word == 6'h04;
+  assign read_axis_min = read_low_page && read_word == 6'h05;
+  assign read_threshold = read_low_page && read_word[5:4] == 2'b01;
+  assign read_counter = read_low_page && read_word[5:2] == 4'h8;
+
   logic [7:0]  committed_shown;
   logic        busy_shown;
   logic [31:0] read_value;
@@ -267,26 +338,26 @@
   always_comb begin
     read_value = 32'd0;
 
-    if (is_id)
+    if (read_id)
       read_value = BLOCK_ID;
 
-    if (is_status)
+    if (read_status)
       read_value = {8'd0, applied, committed_shown, 6'd0, busy_shown, ready};
 
-    if (is_control)
+    if (read_control)
       read_value[1:0] = write_control ? hwdata[1:0] : control;
 
-    if (is_det_min)
+    if (read_det_min)
       read_value = write_det_min ? hwdata : det_min;
 
-    if (is_axis_min)
+    if (read_axis_min)
       read_value[26:0] = write_axis_min ? hwdata[26:0] : axis_min;
 
-    if (is_threshold)
-      read_value[7:0] = write_threshold && write_threshold_index == haddr[5:2] ? hwdata[7:0] : thresholds[8*haddr[5:2] +: 8];
+    if (read_threshold)
+      read_value[7:0] = write_threshold && write_threshold_index == read_word[3:0] ? hwdata[7:0] : thresholds[8*read_word[3:0] +: 8];
 
-    if (is_counter) begin
-      case (haddr[3:2])
+    if (read_counter) begin
+      case (read_word[1:0])
         2'd0: read_value = records;
         2'd1: read_value = lost;
         2'd2: read_value = lines;
@@ -296,7 +367,8 @@
   end
 
   // hrdata only matters in the data phase of a read, so it is loaded every
-  // cycle without an enable.
+  // cycle without an enable: a read stretched by the reset takes its data at
+  // the first edge out of reset, which ends the reset's wait.
   always_ff @(posedge clk) begin
     hrdata <= read_value;
   end
@@ -309,7 +381,7 @@
 
   property error_second_cycle;
     @(posedge clk) disable iff (rst_n !== 1'b1)
-      hresp && !hreadyout |=> hresp && hreadyout;
+      hresp && !hreadyout && rst_n |=> hresp && hreadyout;
   endproperty
 
   assert property (error_first_cycle)
@@ -318,4 +390,15 @@
   assert property (error_second_cycle)
     else $error("ERROR response without its second cycle");
 
+  // The antecedents of the held ERROR take rst_n as sampled, since the
+  // attempt at the edge where the reset ends is not disabled and would
+  // start a cycle early
+  property held_error_first_cycle;
+    @(posedge clk) disable iff (rst_n !== 1'b1)
+      pending_bad && rst_n |=> hresp && !hreadyout;
+  endproperty
+
+  assert property (held_error_first_cycle)
+    else $error("ERROR response of a held access without its first cycle");
+
 endmodule
