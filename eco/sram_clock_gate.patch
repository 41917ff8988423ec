--- a/rtl/top/ddb_linebuf_strip.sv
+++ b/rtl/top/ddb_linebuf_strip.sv
@@ -35,6 +35,7 @@
 
   logic         stage_clk;
   logic         read_clk;
+  logic         ram_clk;
   logic         halo_clk;
   logic [255:0] read_data;
   logic [255:0] read_word;
@@ -131,8 +132,19 @@
   end
 
   // SRAM and read register
+  // The SRAM's clock passes only the edges at which it is accessed: the gate
+  // takes the same registered ram_ce that drives the SRAM's ce_in, so an edge
+  // with ce_in low, at which the SRAM does nothing, is not passed. Open in
+  // scan shift, as every gate.
+  ddb_clock_gate u_ram_gate (
+    .clk     (clk),
+    .en      (ram_ce),
+    .scan_en (scan_en),
+    .gclk    (ram_clk)
+  );
+
   ddb_linebuf_ram u_ram (
-    .clk   (clk),
+    .clk   (ram_clk),
     .ce    (ram_ce),
     .we    (ram_we),
     .addr  (ram_addr),
