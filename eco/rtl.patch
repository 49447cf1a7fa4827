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
@@ -51,18 +52,29 @@
   );
 
   // LANE RESULT INPUT REGISTERS
+  // Results with an empty mask are dropped. Their count is taken ahead of the
+  // input registers, so that the advance rule reads it from a flop.
   logic [3:0] res_valid_q;
   logic [3:0][15:0] res_mask_q;
   logic [3:0] res_any_q;
+  logic [2:0] dropped_count;
+  logic [2:0] result_dropped_q;
+
+  assign dropped_count = 3'(res_valid[0] && !res_any[0]) + 3'(res_valid[1] && !res_any[1])
+                       + 3'(res_valid[2] && !res_any[2]) + 3'(res_valid[3] && !res_any[3]);
 
   always_ff @(posedge gated_clock) begin
     if (!rst_n) begin
       res_valid_q <= 4'd0;
+      result_dropped_q <= 3'd0;
     end else begin
       res_valid_q <= res_valid;
+      result_dropped_q <= dropped_count;
     end
   end
 
+  assign result_dropped = result_dropped_q;
+
   for (genvar l = 0; l < 4; l++) begin : g_result
     always_ff @(posedge gated_clock) begin
       if (res_valid[l]) begin
@@ -92,21 +104,30 @@
 
   // PREFIX SUM
   // Results are ranked in the lanes' rotating order from the lane pointer,
-  // which moves as the issue pointer did.
+  // which moves as the issue pointer did. Only kept results take ring slots,
+  // but every result pops its tag and moves the lane pointer.
   logic [1:0] lane_pointer;
-  logic [3:0] rank_valid;
+  (* keep *) logic [3:0] kept;
+  logic [3:0] rank_kept;
   logic [3:0][2:0] rank_position;
   logic [3:0][1:0] lane_position;
+  logic [2:0] kept_count;
+
+  // Synthesis keeps kept and each bank's tag offset as nets, so that the
+  // functional ECO can feed them to the routed logic where it reads
+  // res_valid_q and the write pointer.
+  assign kept = res_valid_q & res_any_q;
 
   for (genvar r = 0; r < 4; r++) begin : g_rank
-    assign rank_valid[r] = res_valid_q[lane_pointer + 2'(r)];
+    assign rank_kept[r] = kept[lane_pointer + 2'(r)];
   end
 
   assign rank_position[0] = 3'd0;
-  assign rank_position[1] = 3'(rank_valid[0]);
-  assign rank_position[2] = 3'(rank_valid[0]) + 3'(rank_valid[1]);
-  assign rank_position[3] = 3'(rank_valid[0]) + 3'(rank_valid[1]) + 3'(rank_valid[2]);
-  assign result_count = rank_position[3] + 3'(rank_valid[3]);
+  assign rank_position[1] = 3'(rank_kept[0]);
+  assign rank_position[2] = 3'(rank_kept[0]) + 3'(rank_kept[1]);
+  assign rank_position[3] = 3'(rank_kept[0]) + 3'(rank_kept[1]) + 3'(rank_kept[2]);
+  assign kept_count = rank_position[3] + 3'(rank_kept[3]);
+  assign result_count = 3'(res_valid_q[0]) + 3'(res_valid_q[1]) + 3'(res_valid_q[2]) + 3'(res_valid_q[3]);
 
   for (genvar l = 0; l < 4; l++) begin : g_lane_position
     assign lane_position[l] = rank_position[2'(l) - lane_pointer][1:0];
@@ -136,7 +157,7 @@
   assign result_buffer_counts[0] = result_count - buffer_one_count;
 
   // RING WRITE
-  // Result n of the cycle takes slot write_pointer+n, in bank slot mod 4.
+  // Kept result n of the cycle takes slot write_pointer+n, in bank slot mod 4.
   logic [9:0] write_pointer;               // slot
   logic [7:0] read_row;
   logic [3:0][63:0] ring_read_data;
@@ -147,22 +168,34 @@
     logic write_enable;
     logic [6:0] write_address;
     logic [15:0] mask;
+    logic [1:0] rank;
+    (* keep *) logic [1:0] tag_offset;
     logic [63:0] write_data;
 
     assign number = 2'(b) - write_pointer[1:0];
-    assign write_enable = 3'(number) < result_count;
+    assign write_enable = 3'(number) < kept_count;
     assign write_address = write_pointer[8:2] + 7'(2'(b) < write_pointer[1:0]);
 
     always_comb begin
       mask = 16'd0;
       for (int l = 0; l < 4; l++) begin
-        if (res_valid_q[l] && lane_position[l] == number) begin
+        if (kept[l] && lane_position[l] == number) begin
           mask = mask | res_mask_q[l];
         end
       end
     end
 
-    assign write_data = {16'd0, mask, 10'd0, tag_head[number][21:0]};
+    always_comb begin
+      rank = 2'd0;
+      for (int r = 0; r < 4; r++) begin
+        if (rank_kept[r] && rank_position[r][1:0] == number) begin
+          rank = 2'(r);
+        end
+      end
+    end
+
+    assign tag_offset = 2'(b) - rank;
+    assign write_data = {16'd0, mask, 10'd0, tag_head[2'(b) - tag_offset][21:0]};
 
     plb_sram_128x64_1r1w u_ring (
       .clk           (gated_clock),
@@ -196,7 +229,7 @@
     if (!rst_n) begin
       write_pointer <= 10'd0;
     end else begin
-      write_pointer <= write_pointer + 10'(result_count) + 10'(row_padding);
+      write_pointer <= write_pointer + 10'(kept_count) + 10'(row_padding);
     end
   end
 
@@ -305,7 +338,7 @@
     .clk   (gated_clock),
     .rst_n (rst_n),
     .clear (build_start),
-    .step  (result_count),
+    .step  (kept_count),
     .value (entries)
   );
 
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
@@ -290,7 +291,8 @@
 
   // ADVANCE RULE
   // Every term comes from registers: S, the survivor count and the BT3
-  // counts, the BT1 and BT2 valids and the i-buffer zero flags.
+  // counts, the compactor's dropped count, the BT1 and BT2 valids and the
+  // i-buffer zero flags.
   logic [9:0] ring_slots;                  // S
   logic [1:0][5:0] buffer_outstanding;
   logic [1:0] buffer_empty;
@@ -298,8 +300,30 @@
   logic reserve_ok;
   logic buffer_ok;
   logic [6:0] reserve;
+  logic [3:0] ring_release;                // rel + D
+  logic ring_near_full;                    // S from 508 to 511
+  logic [3:0] release_at_least;
+
+  // The ring term is S <= 508 + rel + D. S never exceeds 512, so it is built
+  // from thresholds of rel + D against S - 508, which keeps the sum off the
+  // path from S.
+  assign ring_release = 4'(stage3_release_count) + 4'(result_dropped);
+  assign ring_near_full = ring_slots[8:2] == 7'((RING_SLOTS >> 2) - 1);
+
+  for (genvar m = 0; m < 4; m++) begin : g_release_at_least
+    assign release_at_least[m] = ring_release > 4'(m);
+  end
+
+  always_comb begin
+    if (ring_slots[9]) begin
+      ring_ok = release_at_least[3];
+    end else if (!ring_near_full || ring_slots[1:0] == 2'd0) begin
+      ring_ok = 1'b1;
+    end else begin
+      ring_ok = release_at_least[ring_slots[1:0] - 2'd1];
+    end
+  end
 
-  assign ring_ok = ring_slots <= 10'(RING_SLOTS - 4) + 10'(stage3_release_count);
   assign reserve = 7'(queue_count) + 7'(stage3_survivor_count) + {4'd0, stage1_valid, 2'd0} + {4'd0, stage2_valid, 2'd0};
   assign reserve_ok = reserve <= 7'(SURVIVOR_DEPTH - 4);
   assign buffer_ok = !head_self || buffer_empty[head_cluster[0]];
@@ -353,9 +377,13 @@
   );
 
   // RING SLOTS
+  // A dropped result gives back the slot that its visit reserved. The drain
+  // only selects between two sums, because it arrives late.
+  logic [9:0] ring_held;
   logic [9:0] ring_base;
 
-  assign ring_base = ring_slots - 10'(stage3_release_count) - {7'd0, row_drained, 2'd0} + 10'(row_padding);
+  assign ring_held = ring_slots - 10'(ring_release) + 10'(row_padding);
+  assign ring_base = row_drained ? ring_held - 10'd4 : ring_held;
 
   always_ff @(posedge gated_clock) begin
     if (!rst_n) begin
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
