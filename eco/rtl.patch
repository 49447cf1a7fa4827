--- a/rtl/plb_box_test.sv
+++ b/rtl/plb_box_test.sv
@@ -24,6 +24,7 @@
   output logic                 stage3_valid,
   output logic [3:0]           stage3_survivors,
   output logic [2:0]           stage3_survivor_count,
+  output logic [2:0]           stage2_survivor_count,
   output logic [2:0]           stage2_release_count,
   output logic [2:0]           stage3_release_count,
   output logic [7:0]           stage3_cluster,
@@ -197,6 +198,7 @@
   // The slots that BT3 gives back are also put out a cycle early, for the
   // dispatcher's own copy of the count.
   assign stage2_release_count = stage2_valid ? 3'd4 - survive_count : 3'd0;
+  assign stage2_survivor_count = survive_count;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/plb_compactor.sv
+++ b/rtl/plb_compactor.sv
@@ -1,4 +1,4 @@
-// Writes the lane results into the ring in issue order and drains it a row per credit.
+// Writes the nonempty lane results into the ring in issue order and drains it a row per credit.
 module plb_compactor
   import plb_pkg::*;
 (
@@ -22,6 +22,7 @@
   output logic [1:0][2:0]      result_buffer_counts,
   output logic                 row_drained,
   output logic [2:0]           row_padding,
+  output logic [2:0]           result_dropped,
   output logic                 list_done,
   output logic [19:0]          entries,
   output logic [19:0]          empty_entries
@@ -51,10 +52,10 @@
   );
 
   // LANE RESULT INPUT REGISTERS
-  // kept_q marks the results that take ring slots; in this revision every
-  // valid result does. It is a register of its own beside res_valid_q, kept
-  // through synthesis, so that the ring write reads it alone and a revision
-  // that keeps fewer results changes only its input.
+  // kept_q marks the results that take ring slots: those with a nonempty
+  // mask. Results with an empty mask are dropped; their count is taken ahead
+  // of the input registers and goes to the dispatcher, which adds it to the
+  // slots that come back to the ring in the next cycle.
   logic [3:0] res_valid_q;
   (* keep *) logic [3:0] kept_q;
   logic [3:0][15:0] res_mask_q;
@@ -66,10 +67,13 @@
       kept_q <= 4'd0;
     end else begin
       res_valid_q <= res_valid;
-      kept_q <= res_valid;
+      kept_q <= res_valid & res_any;
     end
   end
 
+  assign result_dropped = 3'(res_valid[0] && !res_any[0]) + 3'(res_valid[1] && !res_any[1])
+                        + 3'(res_valid[2] && !res_any[2]) + 3'(res_valid[3] && !res_any[3]);
+
   for (genvar l = 0; l < 4; l++) begin : g_result
     always_ff @(posedge gated_clock) begin
       if (res_valid[l]) begin
@@ -150,9 +154,9 @@
   // RING WRITE
   // Kept result n of the cycle takes slot write_pointer+n, in bank slot mod 4.
   // Its tag is the one of its rank, since every result pops a tag. A cycle's
-  // results come from consecutive lanes from the lane pointer, so in this
-  // revision the rank of kept result n is n. Each bank's tag index is a net of
-  // its own, kept through synthesis, and so is the select behind it.
+  // results come from consecutive lanes from the lane pointer, but a dropped
+  // result takes no slot, so the rank of kept result n can be above n. Each
+  // bank's tag index is a net of its own, kept through synthesis.
   logic [9:0] write_pointer;               // slot
   logic [7:0] read_row;
   logic [3:0][63:0] ring_read_data;
--- a/rtl/plb_dispatcher.sv
+++ b/rtl/plb_dispatcher.sv
@@ -33,6 +33,7 @@
   input  logic [1:0][2:0]      result_buffer_counts,
   input  logic                 row_drained,
   input  logic [2:0]           row_padding,
+  input  logic [2:0]           result_dropped,
   output logic                 idle,
   output logic [19:0]          visits,
   output logic [19:0]          pairs,
@@ -173,6 +174,7 @@
   logic stage3_valid;
   logic [3:0] stage3_survivors;
   logic [2:0] stage3_survivor_count;
+  logic [2:0] stage2_survivor_count;
   logic [2:0] stage2_release_count;
   logic [2:0] stage3_release_count;
   logic [7:0] stage3_cluster;
@@ -207,6 +209,7 @@
     .stage3_valid          (stage3_valid),
     .stage3_survivors      (stage3_survivors),
     .stage3_survivor_count (stage3_survivor_count),
+    .stage2_survivor_count (stage2_survivor_count),
     .stage2_release_count  (stage2_release_count),
     .stage3_release_count  (stage3_release_count),
     .stage3_cluster        (stage3_cluster),
@@ -291,17 +294,21 @@
   );
 
   // RING RELEASE
-  // The slots that come back to the ring in a cycle. ring_release_q is a
-  // register of its own, kept through synthesis, that loads what the BT3
-  // release count loads; the ring term and the S update read it alone, so
-  // that a revision that gives back more slots changes only its input.
+  // The slots that come back to the ring in a cycle: those that BT3 gives
+  // back and those of the compactor's dropped results (rel + D). Both counts
+  // are known a cycle early, so ring_release_q loads their sum, and the ring
+  // term and the S update read it from a register. The survivor count of
+  // BT3 comes late, after the distance compares, so the sum takes it last:
+  // four plus D is ready early, and the survivor count is taken from it.
   (* keep *) logic [3:0] ring_release_q;
 
   always_ff @(posedge gated_clock) begin
     if (!rst_n) begin
       ring_release_q <= 4'd0;
+    end else if (stage2_valid) begin
+      ring_release_q <= 4'(result_dropped) + 4'd4 - 4'(stage2_survivor_count);
     end else begin
-      ring_release_q <= 4'(stage2_release_count);
+      ring_release_q <= 4'(result_dropped);
     end
   end
 
--- a/rtl/plb_regs.sv
+++ b/rtl/plb_regs.sv
@@ -120,6 +120,7 @@
   logic        done;
   logic        load_error;
   logic        aborted;
+  logic        dropped;
   logic [4:0]  error_cause;
   logic [19:0] stat_pairs;
   logic [19:0] stat_entries;
@@ -134,7 +135,7 @@
   assign busy = running && !core_reset;
 
   logic [31:0] status;
-  assign status = {27'd0, core_reset, aborted, load_error, done, busy};
+  assign status = {26'd0, dropped, core_reset, aborted, load_error, done, busy};
 
   // START RANGE CHECK
   logic [4:0]  grid_x;
@@ -161,7 +162,10 @@
     case (paddr)
       ADDRESS_ID: read_value = BLOCK_ID;
       ADDRESS_CTRL: read_only = 1'b0;
-      ADDRESS_STATUS: read_value = status;
+      ADDRESS_STATUS: begin
+        read_only = 1'b0;
+        read_value = status;
+      end
       ADDRESS_ERROR_CAUSE: read_value = {27'd0, error_cause};
       ADDRESS_GRID: begin
         read_only = 1'b0;
@@ -199,7 +203,7 @@
   logic write_refused;
 
   assign start_request = (paddr == ADDRESS_CTRL) && pwdata[0];
-  assign configuration_write = !read_only && (paddr != ADDRESS_CTRL);
+  assign configuration_write = !read_only && (paddr != ADDRESS_CTRL) && (paddr != ADDRESS_STATUS);
 
   always_comb begin
     write_refused = 1'b0;
@@ -297,6 +301,22 @@
     end
   end
 
+  // DROPPED FLAG
+  // START leaves the flag alone, and a set wins over a clear in the same
+  // cycle, so that no dropped result goes unreported.
+  logic dropped_clear;
+  assign dropped_clear = write_commit && (paddr == ADDRESS_STATUS) && pwdata[5];
+
+  always_ff @(posedge pclk) begin
+    if (!presetn) begin
+      dropped <= 1'b0;
+    end else if (done_event && held_empty != 20'd0) begin
+      dropped <= 1'b1;
+    end else if (dropped_clear) begin
+      dropped <= 1'b0;
+    end
+  end
+
   // RESULTS OF THE LAST BUILD
   always_ff @(posedge pclk) begin
     if (!presetn) begin
--- a/rtl/plb_top.sv
+++ b/rtl/plb_top.sv
@@ -150,6 +150,7 @@
   logic [1:0][2:0]  result_buffer_counts;
   logic             row_drained;
   logic [2:0]       row_padding;
+  logic [2:0]       result_dropped;
   logic             lst_valid_q;
   logic             list_done;
   logic [19:0]      entries;
@@ -353,6 +354,7 @@
     .result_buffer_counts (result_buffer_counts),
     .row_drained          (row_drained),
     .row_padding          (row_padding),
+    .result_dropped       (result_dropped),
     .idle                 (dispatcher_idle),
     .visits               (visits),
     .pairs                (pairs),
@@ -380,6 +382,7 @@
     .result_buffer_counts (result_buffer_counts),
     .row_drained          (row_drained),
     .row_padding          (row_padding),
+    .result_dropped       (result_dropped),
     .list_done            (list_done),
     .entries              (entries),
     .empty_entries        (empty_entries)
