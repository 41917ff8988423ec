--- a/rtl/top/ddb_merge.sv
+++ b/rtl/top/ddb_merge.sv
@@ -1,11 +1,18 @@
 // Record and sum merge at the west end of the credit chain
 //
 // Tile 0's link words are registered beside its west edge and split by kind:
-// records go into a 16-entry record FIFO that feeds rec_* through an output
-// register, and sums into a two-entry buffer for the solver. Sum credits are
-// returned as entries free. Record credits are returned as soon as the FIFO
-// has room beyond the credits already out, so tile 0 keeps its four credits
-// busy and the FIFO absorbs up to 16 records while rec_ready is low.
+// records go into a 16-entry record FIFO that feeds rec_* through a
+// two-entry output stage, and sums into a two-entry buffer for the solver.
+// Sum credits are returned as entries free. Record credits are returned as
+// soon as the FIFO and the stage have room beyond the credits already out, so
+// tile 0 keeps its four credits busy and the merge absorbs up to 18 records
+// while rec_ready is low.
+//
+// rec_ready reaches only the stage's port control flops (its two valid bits,
+// its select, rec_valid and the registered transfer bit record_taken): no
+// clock-gate enable, data register, FIFO pointer, count or credit. rec_data
+// comes from the stage's registers through one 2:1 mux whose select is a
+// register.
 module ddb_merge (
   input  logic        clk,
   input  logic        rst_n,
@@ -50,8 +57,8 @@
   end
 
   // Record FIFO
-  // rec_ready arrives late in the cycle, so it only selects between next
-  // values worked out without it.
+  // The FIFO is read into the output stage under registered state alone, so
+  // rec_ready reaches none of its pointers, its count or its clock gates.
   logic [63:0] record_entry [RECORD_DEPTH];
   logic [3:0]  record_write;
   logic [3:0]  record_read;
@@ -59,14 +66,9 @@
   logic        record_push;
   logic        record_waiting;
   logic        record_pop;
-  logic [4:0]  count_kept;
-  logic [4:0]  count_taken;
 
   assign record_push = in_valid & ~in_kind;
   assign record_waiting = record_count != 5'd0;
-  assign record_pop = record_waiting & (~rec_valid | rec_ready);
-  assign count_kept = record_count + {4'd0, record_push} - {4'd0, record_waiting & ~rec_valid};
-  assign count_taken = record_count + {4'd0, record_push} - {4'd0, record_waiting};
 
   for (genvar entry = 0; entry < RECORD_DEPTH; entry++) begin : g_record
     logic        entry_clk;
@@ -96,48 +98,102 @@
         record_write <= record_write + 4'd1;
       if (record_pop)
         record_read <= record_read + 4'd1;
-      record_count <= rec_ready ? count_taken : count_kept;
+      record_count <= record_count + {4'd0, record_push} - {4'd0, record_pop};
+    end
+  end
+
+  // Output stage
+  // Two entries used in turn: stage_fill names the entry that the FIFO head
+  // goes into next, stage_select the one at the port. The FIFO head moves in
+  // when the entry to fill is free. A record sent frees its entry at the end
+  // of the cycle, so the pop that refills it comes a cycle later, and the
+  // other entry covers that cycle: with rec_ready high a record leaves every
+  // cycle.
+  logic [1:0]  stage_valid;
+  logic        stage_fill;
+  logic        stage_select;
+  logic [63:0] stage_entry [2];
+  logic [1:0]  stage_load;
+  logic        record_sent;
+
+  assign record_pop = record_waiting & ~stage_valid[stage_fill];
+  assign stage_load = {record_pop & stage_fill, record_pop & ~stage_fill};
+
+  for (genvar entry = 0; entry < 2; entry++) begin : g_stage
+    logic        entry_clk;
+    logic [63:0] record;
+
+    ddb_clock_gate u_gate (
+      .clk     (clk),
+      .en      (stage_load[entry]),
+      .scan_en (scan_en),
+      .gclk    (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk) begin
+      record <= record_entry[record_read];
     end
+
+    assign stage_entry[entry] = record;
   end
 
-  // Record output register
-  logic record_clk;
+  assign rec_data = stage_select ? stage_entry[1] : stage_entry[0];
 
-  ddb_clock_gate u_record_gate (
-    .clk     (clk),
-    .en      (record_pop),
-    .scan_en (scan_en),
-    .gclk    (record_clk)
-  );
+  // Port control: the only flops that rec_ready reaches. Each next value is
+  // worked out for rec_ready high and for rec_ready low from registered
+  // state alone, reset included, and rec_ready picks between them in the
+  // last gate. They take their reset a tree stage ahead of the FIFO, so no
+  // record leaves while the FIFO is being reset, and the fill side is reset
+  // with them so that both sides point at the same entry.
+  logic [1:0] valid_if_kept;
+  logic [1:0] valid_if_sent;
+  logic [1:0] valid_if_ready;
+  logic [1:0] valid_if_waiting;
+  logic       select_if_ready;
+  logic       select_if_waiting;
+  logic       port_if_ready;
+  logic       port_if_waiting;
+
+  assign valid_if_kept = stage_load | stage_valid;
+  assign valid_if_sent = stage_load | stage_valid & {~stage_select, stage_select};
+  assign valid_if_ready = port_rst_n ? (rec_valid ? valid_if_sent : valid_if_kept) : 2'b00;
+  assign valid_if_waiting = port_rst_n ? valid_if_kept : 2'b00;
+  assign select_if_ready = port_rst_n & (stage_select ^ rec_valid);
+  assign select_if_waiting = port_rst_n & stage_select;
+  assign port_if_ready = port_rst_n & (rec_valid ? valid_if_sent[~stage_select] : valid_if_kept[stage_select]);
+  assign port_if_waiting = port_rst_n & valid_if_kept[stage_select];
+  assign record_sent = rec_valid & rec_ready;
 
-  always_ff @(posedge record_clk) begin
-    rec_data <= record_entry[record_read];
+  always_ff @(posedge clk) begin
+    stage_valid <= rec_ready ? valid_if_ready : valid_if_waiting;
+    stage_select <= rec_ready ? select_if_ready : select_if_waiting;
+    rec_valid <= rec_ready ? port_if_ready : port_if_waiting;
   end
 
-  // rec_valid takes its reset a tree stage ahead of the FIFO, so no record
-  // leaves while the FIFO is being reset.
   always_ff @(posedge clk) begin
     if (!port_rst_n)
-      rec_valid <= 1'b0;
+      stage_fill <= 1'b0;
     else if (record_pop)
-      rec_valid <= 1'b1;
-    else if (rec_ready)
-      rec_valid <= 1'b0;
+      stage_fill <= ~stage_fill;
   end
 
   // Record credits
-  // Credits out (held by tile 0 or in flight) plus FIFO entries never exceed
-  // the depth, and tile 0 starts with four. The check leaves out this cycle's
-  // pop to keep rec_ready off the credit path, which only delays a credit by
-  // a cycle when the FIFO is nearly full.
+  // Credits out (held by tile 0 or in flight), FIFO entries and stage
+  // entries never exceed the FIFO depth and the stage's two, and tile 0
+  // starts with four. Every term is a register, so a record sent frees its
+  // credit a cycle later.
+  localparam int RECORDS_HELD = RECORD_DEPTH + 2;
+
   logic [2:0] credits_out;
   logic [2:0] credits_left;
+  logic [1:0] stage_count;
   logic [4:0] entries_promised;
   logic       record_credit;
 
   assign credits_left = credits_out - {2'd0, record_push};
-  assign entries_promised = record_count + {2'd0, credits_out};
-  assign record_credit = credits_left < 3'(RECORD_CREDITS) & entries_promised < 5'(RECORD_DEPTH);
+  assign stage_count = {1'b0, stage_valid[0]} + {1'b0, stage_valid[1]};
+  assign entries_promised = record_count + {3'd0, stage_count} + {2'd0, credits_out};
+  assign record_credit = credits_left < 3'(RECORD_CREDITS) & entries_promised < 5'(RECORDS_HELD);
 
   always_ff @(posedge clk) begin
     if (!rst_n)
@@ -217,6 +273,27 @@
       record_push |-> credits_out != 3'd0;
   endproperty
 
+  // The stage never takes a third record: a load goes into a free entry
+  property stage_not_overrun;
+    @(posedge clk) disable iff (port_rst_n !== 1'b1)
+      !(stage_load[0] && stage_valid[0]) && !(stage_load[1] && stage_valid[1]);
+  endproperty
+
+  // The entries are used in turn: the select and the fill side point at the
+  // same entry when the stage is empty or full, the older record is the one
+  // at the port, and rec_valid shows it
+  property stage_in_turn;
+    @(posedge clk) disable iff (port_rst_n !== 1'b1)
+      ((stage_valid == 2'b00 || stage_valid == 2'b11) == (stage_select == stage_fill)) &&
+      (stage_valid == 2'b00 || stage_valid[stage_select]) &&
+      (rec_valid == stage_valid[stage_select]);
+  endproperty
+
+  property records_held_bound;
+    @(posedge clk) disable iff (rst_n !== 1'b1 || port_rst_n !== 1'b1)
+      entries_promised <= 5'(RECORDS_HELD);
+  endproperty
+
   property record_fifo_not_overrun;
     @(posedge clk) disable iff (rst_n !== 1'b1)
       record_push && !record_pop |-> record_count != 5'(RECORD_DEPTH);
@@ -233,6 +310,15 @@
   assert property (record_fifo_not_overrun)
     else $error("record FIFO overrun");
 
+  assert property (stage_not_overrun)
+    else $error("record output stage overrun");
+
+  assert property (stage_in_turn)
+    else $error("record output stage out of turn");
+
+  assert property (records_held_bound)
+    else $error("records held and promised past the bound");
+
   assert property (sum_buffer_not_overrun)
     else $error("sum buffer overrun");
 
