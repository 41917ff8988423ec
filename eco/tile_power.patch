--- a/rtl/tile/ddb_tile.sv
+++ b/rtl/tile/ddb_tile.sv
@@ -128,6 +128,7 @@
   ddb_tile_records u_records (
     .clk               (clk),
     .rst_n             (rst_n),
+    .scan_en           (scan_en),
     .tile_index        (tile_index),
     .shadow_thresholds (shadow_thresholds),
     .thresholds        (thresholds),
--- a/rtl/tile/ddb_tile_record_fifo.sv
+++ b/rtl/tile/ddb_tile_record_fifo.sv
@@ -12,22 +12,32 @@
 
   logic       full;
   logic       accept;
+  logic       lost_clock;
   logic [7:0] lost;
 
   assign accept = record_valid && !full;
 
   // Records lost since the last one queued
-  always_ff @(posedge clk) begin
+  // Gated: it loads only with a record.
+  ddb_clock_gate u_lost_gate (
+    .clk     (clk),
+    .en      (!rst_n || accept || (record_valid && lost != 8'hFF)),
+    .scan_en (scan_en),
+    .gclk    (lost_clock)
+  );
+
+  always_ff @(posedge lost_clock) begin
     if (!rst_n)
       lost <= '0;
     else if (accept)
       lost <= '0;
-    else if (record_valid && lost != 8'hFF)
+    else
       lost <= lost + 1'b1;
   end
 
   ddb_tile_word_fifo #(
-    .DEPTH (8)
+    .DEPTH      (8),
+    .GATE_LEVEL (1'b1)
   ) u_fifo (
     .clk       (clk),
     .rst_n     (rst_n),
--- a/rtl/tile/ddb_tile_records.sv
+++ b/rtl/tile/ddb_tile_records.sv
@@ -9,6 +9,7 @@
 module ddb_tile_records (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
   input  logic [3:0]   tile_index,
   input  logic [127:0] shadow_thresholds,
   input  logic [127:0] thresholds,
@@ -29,7 +30,9 @@
 
   logic        line_start;
   logic        line_end;
+  logic        line_clock;
   logic [15:0] line;
+  logic        sums_clock;
   logic        pixel_valid;
   logic [6:0]  column;
   logic [7:0]  die;
@@ -45,17 +48,29 @@
   assign line_end = pix_valid && pix_col == 7'd127;
   assign apply_settings = line_start && pix_flags[3];
 
-  always_ff @(posedge clk) begin
-    if (line_start)
-      line <= pix_flags[3] ? 16'd0 : line + 16'd1;
-  end
+  // Gated: the line loads once a line.
+  ddb_clock_gate u_line_gate (
+    .clk     (clk),
+    .en      (line_start),
+    .scan_en (scan_en),
+    .gclk    (line_clock)
+  );
+
+  always_ff @(posedge line_clock)
+    line <= pix_flags[3] ? 16'd0 : line + 16'd1;
 
   // Patch row of the sums that complete next
-  always_ff @(posedge clk) begin
-    if (line_end) begin
-      sums_row <= line[15:5];
-      sums_parity <= pix_flags[5];
-    end
+  // Gated: it loads once a line.
+  ddb_clock_gate u_sums_gate (
+    .clk     (clk),
+    .en      (line_end),
+    .scan_en (scan_en),
+    .gclk    (sums_clock)
+  );
+
+  always_ff @(posedge sums_clock) begin
+    sums_row <= line[15:5];
+    sums_parity <= pix_flags[5];
   end
 
   // Pixel register
--- a/rtl/tile/ddb_tile_send_buffer.sv
+++ b/rtl/tile/ddb_tile_send_buffer.sv
@@ -22,6 +22,7 @@
 
   logic         load;
   logic         storage_clock;
+  logic         sequence_clock;
   logic [539:0] sums;
   logic [47:0]  shifts;
   logic [10:0]  row;
@@ -51,7 +52,15 @@
   end
 
   // Word sequence
-  always_ff @(posedge clk) begin
+  // Gated: it loads only with a copy or a word taken.
+  ddb_clock_gate u_sequence_gate (
+    .clk     (clk),
+    .en      (!rst_n || load || pop),
+    .scan_en (scan_en),
+    .gclk    (sequence_clock)
+  );
+
+  always_ff @(posedge sequence_clock) begin
     if (!rst_n) begin
       busy <= 1'b0;
       patch <= 2'd0;
@@ -60,15 +69,13 @@
       busy <= 1'b1;
       patch <= 2'd0;
       word_number <= 2'd0;
-    end else if (pop) begin
-      if (word_number == 2'd2) begin
-        word_number <= 2'd0;
-        patch <= patch + 2'd1;
-        if (patch == 2'd3)
-          busy <= 1'b0;
-      end else begin
-        word_number <= word_number + 2'd1;
-      end
+    end else if (word_number == 2'd2) begin
+      word_number <= 2'd0;
+      patch <= patch + 2'd1;
+      if (patch == 2'd3)
+        busy <= 1'b0;
+    end else begin
+      word_number <= word_number + 2'd1;
     end
   end
 
--- a/rtl/tile/ddb_tile_shift_banks.sv
+++ b/rtl/tile/ddb_tile_shift_banks.sv
@@ -21,6 +21,7 @@
   logic        line_start;
   logic        swath_start;
   logic        row_start;
+  logic        row_clock;
   logic [10:0] next_row;
   logic [10:0] row_after_next;
   logic        parity;
@@ -40,14 +41,22 @@
   assign swath_start = line_start && slice_flags[52];
   assign row_start = line_start && slice_flags[51];
 
-  always_ff @(posedge clk) begin
+  // Gated: the rows load only at a patch row or swath start.
+  ddb_clock_gate u_row_gate (
+    .clk     (clk),
+    .en      (!rst_n || swath_start || row_start),
+    .scan_en (scan_en),
+    .gclk    (row_clock)
+  );
+
+  always_ff @(posedge row_clock) begin
     if (!rst_n) begin
       next_row <= 11'd1;
       row_after_next <= 11'd2;
     end else if (swath_start) begin
       next_row <= 11'd1;
       row_after_next <= 11'd2;
-    end else if (row_start) begin
+    end else begin
       next_row <= row_after_next;
       row_after_next <= row_after_next + 11'd1;
     end
--- a/rtl/tile/ddb_tile_word_fifo.sv
+++ b/rtl/tile/ddb_tile_word_fifo.sv
@@ -1,6 +1,7 @@
 // 64-bit word FIFO with a clock gate on every entry
 module ddb_tile_word_fifo #(
-  parameter int DEPTH = 4
+  parameter int DEPTH = 4,
+  parameter bit GATE_LEVEL = 1'b0
 ) (
   input  logic        clk,
   input  logic        rst_n,
@@ -24,28 +25,69 @@
   // Pointers and fill level
   // The empty and full flags are registered because they feed the link
   // arbitration and the record drop decision.
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      write_pointer <= '0;
-      read_pointer <= '0;
-      count <= '0;
-      not_empty <= 1'b0;
-      full <= 1'b0;
-    end else begin
-      if (push)
-        write_pointer <= write_pointer + 1'b1;
-      if (pop)
-        read_pointer <= read_pointer + 1'b1;
-      if (push && !pop) begin
+  if (GATE_LEVEL) begin : g_gated_level
+    logic level_clock;
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        write_pointer <= '0;
+        read_pointer <= '0;
+      end else begin
+        if (push)
+          write_pointer <= write_pointer + 1'b1;
+        if (pop)
+          read_pointer <= read_pointer + 1'b1;
+      end
+    end
+
+    // Gated: the level loads only when it moves. The link's buffers keep it
+    // on the free clock, since their pushes come straight from the east port.
+    ddb_clock_gate u_gate (
+      .clk     (clk),
+      .en      (!rst_n || push != pop),
+      .scan_en (scan_en),
+      .gclk    (level_clock)
+    );
+
+    always_ff @(posedge level_clock) begin
+      if (!rst_n) begin
+        count <= '0;
+        not_empty <= 1'b0;
+        full <= 1'b0;
+      end else if (push) begin
         count <= count + 1'b1;
         not_empty <= 1'b1;
         full <= count == (POINTER_BITS + 1)'(DEPTH - 1);
-      end else if (pop && !push) begin
+      end else begin
         count <= count - 1'b1;
         not_empty <= count != (POINTER_BITS + 1)'(1);
         full <= 1'b0;
       end
     end
+  end else begin : g_free_level
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        write_pointer <= '0;
+        read_pointer <= '0;
+        count <= '0;
+        not_empty <= 1'b0;
+        full <= 1'b0;
+      end else begin
+        if (push)
+          write_pointer <= write_pointer + 1'b1;
+        if (pop)
+          read_pointer <= read_pointer + 1'b1;
+        if (push && !pop) begin
+          count <= count + 1'b1;
+          not_empty <= 1'b1;
+          full <= count == (POINTER_BITS + 1)'(DEPTH - 1);
+        end else if (pop && !push) begin
+          count <= count - 1'b1;
+          not_empty <= count != (POINTER_BITS + 1)'(1);
+          full <= 1'b0;
+        end
+      end
+    end
   end
 
   // Storage
