--- a/rtl/plb_regs.sv
+++ b/rtl/plb_regs.sv
@@ -50,7 +50,7 @@
   localparam logic [11:0] ADDRESS_STAT_ISSUE_SPAN = 12'h034;
   localparam logic [11:0] ADDRESS_STAT_BUILD_CYCLES = 12'h038;
 
-  localparam logic [31:0] BLOCK_ID = 32'h504C_4201;
+  localparam logic [31:0] BLOCK_ID = 32'h504C_4203;
 
   // CROSSINGS FROM CLK
   logic done_toggle_sync;
@@ -121,6 +121,7 @@
   logic        load_error;
   logic        aborted;
   logic        dropped;
+  logic        config_refused;
   logic [4:0]  error_cause;
   logic [19:0] stat_pairs;
   logic [19:0] stat_entries;
@@ -135,7 +136,7 @@
   assign busy = running && !core_reset;
 
   logic [31:0] status;
-  assign status = {26'd0, dropped, core_reset, aborted, load_error, done, busy};
+  assign status = {25'd0, config_refused, dropped, core_reset, aborted, load_error, done, busy};
 
   // START RANGE CHECK
   logic [4:0]  grid_x;
@@ -148,7 +149,10 @@
   assign grid_y = {1'b0, grid[7:4]} + 5'd1;
   assign reach_x = rlist * grid_x;
   assign reach_y = rlist * grid_y;
-  assign range_ok = (reach_x <= {5'd0, box_x}) && (reach_y <= {5'd0, box_y}) && (rlist <= box_z);
+  // RLIST against BOX_Z bounds the z images, which are visited only on a
+  // periodic z axis. The x and y terms bound the reach of one column, so they
+  // hold on either kind of axis.
+  assign range_ok = (reach_x <= {5'd0, box_x}) && (reach_y <= {5'd0, box_y}) && (!grid[10] || (rlist <= box_z));
 
   // READ DATA
   logic        mapped;
@@ -317,6 +321,22 @@
     end
   end
 
+  // CONFIGURATION REFUSED FLAG
+  // Only a START that the range check alone refuses sets the flag. A START
+  // refused while BUSY or CORE_RESET leaves it, even when its range is bad.
+  logic range_refused;
+  assign range_refused = respond && pwrite && start_request && !running && !core_reset && !range_ok;
+
+  always_ff @(posedge pclk) begin
+    if (!presetn) begin
+      config_refused <= 1'b0;
+    end else if (start_accept) begin
+      config_refused <= 1'b0;
+    end else if (range_refused) begin
+      config_refused <= 1'b1;
+    end
+  end
+
   // RESULTS OF THE LAST BUILD
   always_ff @(posedge pclk) begin
     if (!presetn) begin
