--- a/rtl/top/ddb_regs.sv
+++ b/rtl/top/ddb_regs.sv
@@ -6,12 +6,14 @@
 // write to the same register gets the written value through a bypass. Counter,
 // READY and APPLIED copies are loaded from the core's snapshots.
 //
-// A transfer accepted at the edge where the fabric reset reaches this block
-// has its data phase stretched by hreadyout low. Its decode and address are
-// held over the reset, and once the reset ends the transfer ends as one made
-// then: a write takes effect, a read returns its own register, and a bad
-// access gets its two-cycle ERROR. While the core reset is held as well (as
-// at power-up) nothing is held.
+// A transfer accepted at any edge of a fabric reset has its data phase
+// stretched by hreadyout low. Its decode and address are held over the reset,
+// and once the reset ends the transfer ends as one made then: a write takes
+// effect, a read returns its own register, and a bad access gets its
+// two-cycle ERROR. While the core reset is held as well (as at power-up)
+// nothing is held. An ERROR whose first cycle the reset meets takes its
+// second cycle at the reset's first edge, so hreadyout is high in that one
+// cycle of the reset.
 module ddb_regs (
   input  logic         clk,
   input  logic         rst_n,
@@ -121,14 +123,27 @@
   end
 
   // Response
-  // ERROR takes two cycles, first with hreadyout low and then high. hreadyout
-  // is also low in reset, with hresp low unless the first cycle of an ERROR
-  // was under way, which then goes on until the reset ends. A bad access held
-  // over the reset starts its ERROR at the first edge out of reset.
+  // ERROR takes two cycles, first with hreadyout low and then high, whatever
+  // the reset does. At the reset's first edge an ERROR in its first cycle
+  // takes its second, and the transfer accepted at the next edge is held as
+  // any other; at every other edge of the reset hreadyout and hresp are low.
+  // rst_n_before is rst_n at the edge before: only the first edge of a reset
+  // can meet a first ERROR cycle, and from an unknown start the pair is known
+  // after the reset's second edge. A bad access held over the reset starts
+  // its ERROR at the first edge out of reset.
+  logic rst_n_before;
+  logic error_second;
+
+  always_ff @(posedge clk) begin
+    rst_n_before <= rst_n;
+  end
+
+  assign error_second = hresp & ~hreadyout & rst_n_before;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      hreadyout <= 1'b0;
-      hresp <= hresp & ~hreadyout & ~hold_clear;
+      hreadyout <= error_second;
+      hresp <= error_second;
     end else if (bad_access | pending_bad) begin
       hreadyout <= 1'b0;
       hresp <= 1'b1;
@@ -379,9 +394,11 @@
       bad_access |=> hresp && !hreadyout;
   endproperty
 
+  // Every first ERROR cycle, one that the reset meets included, is followed
+  // by the second
   property error_second_cycle;
-    @(posedge clk) disable iff (rst_n !== 1'b1)
-      hresp && !hreadyout && rst_n |=> hresp && hreadyout;
+    @(posedge clk) disable iff ($isunknown(rst_n))
+      hresp && !hreadyout |=> hresp && hreadyout;
   endproperty
 
   assert property (error_first_cycle)
