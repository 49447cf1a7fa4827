--- a/tb/plb_tb.sv
+++ b/tb/plb_tb.sv
@@ -20,6 +20,7 @@
   string busy_case;         // long load and a stalled list, used while BUSY
   string mid_case;          // load and list long enough to reset in either
   string long_case;         // list long enough to outlast a run of APB reads
+  string stalled_drop_case; // dropped results and a list stalled for 3,000 cycles
 
   task automatic name_cases();
     workload_case = "sustained";
@@ -29,7 +30,7 @@
     exclusion_cases = '{"exclusions"};
     periodic_cases = '{"wrap_1x1", "wrap_2x1", "wrap_3x3", "boundary_3", "boundary_5", "full_range"};
     starve_cases = '{"starvation", "close_wait"};
-    long_cases = '{"list_4096", "empty_domain", "empty_masks"};
+    long_cases = '{"list_4096", "empty_domain", "empty_masks", "full_row", "ring_drop"};
     error_cases = '{"error_column_atoms", "error_clusters", "error_columns_more", "error_columns_fewer",
                     "error_exclusion_cluster", "error_exclusion_entry", "error_format_slot", "error_format_prefix",
                     "error_format_short", "error_format_atom_after_tag", "error_format_open_column",
@@ -38,6 +39,7 @@
     busy_case = "starvation";
     mid_case = "wrap_3x3";
     long_case = "list_4096";
+    stalled_drop_case = "ring_drop";
   endtask
 
   // REGISTER MAP
@@ -64,6 +66,7 @@
   localparam int LOAD_ERROR = 2;
   localparam int ABORTED = 3;
   localparam int CORE_RESET = 4;
+  localparam int DROPPED = 5;
 
   localparam int PASS_CYCLES = (16 + LANE_TESTERS - 1) / LANE_TESTERS;
 
@@ -130,6 +133,7 @@
   int errors;
   int presetn_falls;
   logic [31:0] held_stats [0:5];   // statistics of the last build that ended
+  bit          dropped_flag;       // STATUS.DROPPED as the bench expects it
   string test_name;
 
   function automatic void fail(string message);
@@ -140,6 +144,10 @@
       $display("%0.3f ns: further errors not printed", $realtime);
   endfunction
 
+  function automatic logic [31:0] with_dropped(logic [31:0] status);
+    return status | (32'(dropped_flag) << DROPPED);
+  endfunction
+
   function automatic void note(string message);
     $display("%0.3f ns: %s", $realtime, message);
   endfunction
@@ -274,6 +282,7 @@
   bit  list_got_last;
   int  list_first_error;
   int  list_differ;         // list beats that differ from the case
+  int  list_kept;           // entries with their lst_keep bit set
   int  accept_differ;       // load beats accepted in another cycle
   int  last_list_cycle;
 
@@ -308,6 +317,7 @@
     list_got_last = 1'b0;
     list_first_error = -1;
     list_differ = 0;
+    list_kept = 0;
     accept_differ = 0;
     last_list_cycle = -1;
     credit_delay = case_cfg[5];
@@ -477,6 +487,22 @@
           end
         end
       end
+      // Every row but the last is full, and a list whose kept count is a
+      // multiple of four ends on an empty beat.
+      if (keep != 4'b0000 && keep != 4'b0001 && keep != 4'b0011 && keep != 4'b0111 && keep != 4'b1111)
+        fail($sformatf("list beat %0d in cycle %0d: lst_keep %b is not a run from slot 0", list_index, relative, keep));
+      if (!last && keep != 4'b1111)
+        fail($sformatf("list beat %0d in cycle %0d: lst_keep %b before the last beat", list_index, relative, keep));
+      if (last && keep == 4'b1111)
+        fail($sformatf("list beat %0d in cycle %0d: full row with lst_last, expected an empty last beat", list_index,
+                       relative));
+      for (int slot = 0; slot < 4; slot++) begin
+        if (keep[slot] && data[64 * slot + 32 +: 16] == 16'h0)
+          fail($sformatf("list beat %0d in cycle %0d: entry %0d kept with an all-zero mask", list_index, relative,
+                         slot));
+        list_kept += int'(keep[slot]);
+      end
+
       list_index++;
       last_list_cycle = relative;
       if (last)
@@ -556,6 +582,7 @@
   always @(negedge presetn) begin
     presetn_falls++;
     credits_program = 16;
+    dropped_flag = 1'b0;
     #0.001;
     if (checking && apb_pready)
       fail("apb_pready did not fall with presetn");
@@ -652,6 +679,8 @@
                          apb_expect_error));
         if (!apb_error && apb_address == CREDITS)
           credits_program = apb_value[9:0];
+        if (!apb_error && apb_address == STATUS && apb_value[DROPPED])
+          dropped_flag = 1'b0;
       end
       if (!apb_aborted && apb_kind == APB_CHECK) begin
         if (apb_error !== 1'b0)
@@ -854,8 +883,11 @@
       // a refused load ends at least three cycles after its last beat.
       if (step_kind == STEP_STATS || step_kind == STEP_RUN) begin
         address = '{ERROR_CAUSE, STAT_PAIRS, STAT_ENTRIES, STAT_EMPTY, STAT_VISITS, STAT_ISSUE_SPAN};
-        if (step_word !== case_stats[0])
-          fail($sformatf("case %s: STATUS %h, expected %h", case_name, step_word, case_stats[0]));
+        if (case_stats[0][DROPPED] !== (case_stats[4] != 0))
+          fail($sformatf("case %s: model STATUS %h with STAT_EMPTY %0d", case_name, case_stats[0], case_stats[4]));
+        if (step_word !== with_dropped(case_stats[0]))
+          fail($sformatf("case %s: STATUS %h, expected %h", case_name, step_word, with_dropped(case_stats[0])));
+        dropped_flag = step_word[DROPPED];
         for (int i = 1; i < 7; i++) begin
           reg_read(address[i], data, error);
           if (case_stats[i] !== '1 && (data !== case_stats[i] || error))
@@ -864,6 +896,17 @@
         end
         if (list_index != list_count)
           fail($sformatf("case %s: %0d list beats, expected %0d", case_name, list_index, list_count));
+
+        // last beat against the kept count
+        if (list_got_last && list_index != list_kept / 4 + 1)
+          fail($sformatf("case %s: %0d list beats for %0d kept entries, expected %0d", case_name, list_index, list_kept,
+                         list_kept / 4 + 1));
+        if (list_got_last) begin
+          reg_read(STAT_ENTRIES, data, error);
+          if (data !== list_kept)
+            fail($sformatf("case %s: STAT_ENTRIES %0d against %0d kept entries on the port", case_name, data,
+                           list_kept));
+        end
         if (list_count > 0 && check_cycles) begin
           reg_read(STAT_BUILD_CYCLES, data, error);
           if (data !== last_list_cycle + 2)
@@ -1030,6 +1073,7 @@
     list_got_last = 1'b0;
     list_first_error = -1;
     list_differ = 0;
+    list_kept = 0;
     accept_differ = 0;
     last_list_cycle = -1;
     credit_delay = 1;
@@ -1063,6 +1107,7 @@
     case_name = "none";
     for (int i = 0; i < 6; i++)
       held_stats[i] = '1;
+    dropped_flag = 1'b0;
 
     rst_n = 1'b0;
     presetn = 1'b0;
--- a/tb/plb_tb_tests.svh
+++ b/tb/plb_tb_tests.svh
@@ -101,6 +101,8 @@
 // RUNS OF CASES
 
 task automatic test_list_cases(string names[$], string label);
+  logic [31:0] data;
+  logic        error;
   foreach (names[i]) begin
     run_case(names[i]);
     case (names[i])
@@ -111,7 +113,16 @@
       "exclusions": checked("R2: exclusions on the last column, back-to-back tagged beats, later record kept");
       "list_4096": checked("R4: 4,096 entries end with an empty lst_last beat under a credit");
       "empty_domain": checked("R4: empty list is one empty lst_last beat");
-      "empty_masks": checked("R4: list of empty-mask self pairs");
+      "empty_masks": checked("R4: every result dropped, one empty lst_last beat, DROPPED set");
+      "full_row": checked("R4: kept entries fill their last row and a dropped result follows, empty lst_last beat");
+      "ring_drop": begin
+        // Only STAT_ISSUE_SPAN shows the dropped count in the ring term here.
+        reg_read(STAT_ISSUE_SPAN, data, error);
+        if (data !== case_stats[6])
+          fail($sformatf("ring_drop: STAT_ISSUE_SPAN %0d, expected %0d", data, case_stats[6]));
+        checked($sformatf("ring full behind a stalled receiver with dropped results in the ring term, STAT_ISSUE_SPAN %0d",
+                          data));
+      end
       "wrap_1x1": checked("periodic wrap with all 14 forward images");
       "boundary_3", "boundary_5": checked({"distances at rlist squared and one past it in every tester, ", names[i]});
       "full_range": checked("coordinates over the full 16-bit range with boxes near 65,535 on every axis");
@@ -150,6 +161,9 @@
 task automatic test_errors();
   logic [31:0] data;
   logic        error;
+
+  // DROPPED set first, so that the refused domains show that they keep it
+  run_case(small_case);
   foreach (error_cases[i]) begin
     load_case(error_cases[i]);
     if (list_count != 0)
@@ -162,7 +176,7 @@
     if (data[4:0] == 0)
       fail($sformatf("case %s: no error cause", case_name));
   end
-  checked("R6: every load error cause refused with STATUS.LOAD_ERROR, ERROR_CAUSE and no list beat");
+  checked("R6: every load error cause refused with STATUS.LOAD_ERROR, ERROR_CAUSE and no list beat, DROPPED kept");
 endtask
 
 // CREDITS
@@ -264,7 +278,7 @@
                 STAT_BUILD_CYCLES};
   read_only_value = '{BLOCK_ID, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
   for (int i = 0; i < 9; i++) begin
-    reg_write(read_only[i], 32'hFFFF_FFFF, 1'b1);
+    reg_write(read_only[i], 32'hFFFF_FFFF, read_only[i] != STATUS);
     reg_check(read_only[i], read_only_value[i], "write to a read-only register");
   end
 
@@ -278,7 +292,7 @@
   end
   check_config(32'h0, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0, 32'd16, "after unmapped writes");
   reg_check(STATUS, 32'h0, "after unmapped writes");
-  checked("register access: reset values, reserved bits, read-only and unmapped addresses");
+  checked("register access: reset values, reserved bits, read-only and unmapped addresses, STATUS write without pslverr");
 
   // S2: START refused beyond the half shell's reach, BUSY stays clear
   check_start_refused(32'h003, {16'hFFFF, 16'd1000}, 32'hFFFF, 32'd251, "RLIST*NX > BOX_X");
@@ -303,8 +317,16 @@
   reg_check(CREDITS, 32'd16, "CREDITS after a refused write");
   checked("S5: CREDITS write refused after the first START");
 
+  // DROPPED set by a build with dropped results
+  run_case(small_case);
+  if (!dropped_flag)
+    fail("DROPPED not set by a build with dropped results");
+  checked("DROPPED set with DONE by a build with dropped results");
+
   // writes while BUSY, during the load and with the list stalled
   load_case(busy_case);
+  if (case_stats[4] != 0)
+    fail($sformatf("case %s drops results", case_name));
   configure_case();
   start_case(error);
   if (error)
@@ -315,12 +337,23 @@
   if (!status[BUSY])
     fail("BUSY clear during a load");
   check_writes_refused("writes while BUSY in the load");
+  reg_write(STATUS, ~(32'h1 << DROPPED), 1'b0);
+  reg_check(STATUS, (1 << BUSY) | (1 << DROPPED), "STATUS write with DROPPED clear while BUSY");
+  checked("DROPPED kept through START, a STATUS write with bit 5 clear completes while BUSY and changes nothing");
   wait_list(list_count / 2);
   pclk_edge();
+  reg_write(STATUS, 32'h1 << DROPPED, 1'b0);
+  reg_check(STATUS, 1 << BUSY, "DROPPED cleared while BUSY");
   check_writes_refused("writes while BUSY in the list");
   wait_case(status);
   check_stats(status);
   checked("S6: START and configuration writes refused while BUSY and while the list drains, running build exact");
+  checked("DROPPED cleared by a write of one while BUSY, and left clear by a build with no dropped result");
+  run_case(small_case);
+  run_case(busy_case);
+  if (!dropped_flag)
+    fail("DROPPED not kept through a build with no dropped result");
+  checked("DROPPED kept through a later build with no dropped result");
 
   // writes during a core reset
   #0.5;
@@ -331,32 +364,100 @@
     if (status[CORE_RESET])
       break;
   end
-  if (!status[CORE_RESET] || status[BUSY])
-    fail($sformatf("STATUS %h during a core reset", status));
+  if (status !== with_dropped((1 << DONE) | (1 << CORE_RESET)))
+    fail($sformatf("STATUS %h during a core reset, expected %h", status, with_dropped((1 << DONE) | (1 << CORE_RESET))));
   check_writes_refused("writes during a core reset");
+  reg_write(STATUS, 32'hFFFF_FFFF, 1'b0);
+  reg_check(STATUS, (1 << DONE) | (1 << CORE_RESET), "DROPPED cleared during a core reset");
   #3.0;
   rst_n = 1'b1;
   pclk_edge();
   wait_idle(status);
   checked("START and configuration writes refused while CORE_RESET is set");
+  checked("DROPPED shown with CORE_RESET, and cleared by a STATUS write of all ones that leaves the other bits");
 
   // S5: CREDITS accepted again after the core reset
   reg_write(CREDITS, 32'd7, 1'b0);
   reg_check(CREDITS, 32'd7, "CREDITS after a core reset");
   checked("S5: CREDITS write accepted after the next core reset");
 
+  dropped_at_done();
   run_case(small_case);
 endtask
 
+// DROPPED AGAINST THE DONE EVENT
+
+// Builds of the small case run the same from their START write on, so the
+// done event falls at the same pclk edge after that write in each. STATUS is
+// polled back to back at both parities to find that edge, and a clear is
+// then placed on the edges around it.
+task automatic dropped_at_done();
+  logic [31:0] status;
+  logic [31:0] expected;
+  logic        error;
+  int          start_edge;
+  int          setup_end;
+  int          first_done [0:1];    // setup cycle end of the first read with DONE, in edges after START
+  int          set_edge;
+  load_case(small_case);
+  for (int parity = 0; parity < 2; parity++) begin
+    configure_case();
+    reg_write(STATUS, 32'h1 << DROPPED, 1'b0);
+    start_case(error);
+    if (error)
+      fail("START refused");
+    start_edge = pclk_edges;
+    if (parity == 1)
+      pclk_edge();
+    first_done[parity] = -1;
+    for (int i = 0; i < 1000 && first_done[parity] < 0; i++) begin
+      setup_end = pclk_edges + 1 - start_edge;
+      read_status(status);
+      if (status[DONE] !== status[DROPPED] || status[DONE] === status[BUSY])
+        fail($sformatf("STATUS %h in a read with its setup cycle ending at edge %0d after START", status, setup_end));
+      if (status[DONE])
+        first_done[parity] = setup_end;
+    end
+    wait_case(status);
+    check_stats(status);
+  end
+  if (first_done[0] < 0 || first_done[1] < 0 || (first_done[0] - first_done[1] != 1 && first_done[1] - first_done[0] != 1))
+    fail($sformatf("done event not found at one edge: first read with DONE at edge %0d and %0d", first_done[0],
+                   first_done[1]));
+  set_edge = ((first_done[0] > first_done[1]) ? first_done[0] : first_done[1]) - 2;
+  checked($sformatf("DROPPED set at edge %0d after START with DONE and BUSY falling, every read shows all three at once",
+                    set_edge));
+
+  // clear with its access cycle ending offset edges from the set
+  for (int offset = -2; offset <= 2; offset++) begin
+    configure_case();
+    start_case(error);
+    if (error)
+      fail("START refused");
+    pclk_edge(set_edge + offset - 2);
+    reg_write(STATUS, 32'h1 << DROPPED, 1'b0);
+    wait_case(status);
+    expected = (1 << DONE) | (32'(offset <= 0) << DROPPED);
+    if (status !== expected)
+      fail($sformatf("clear at edge %0d after START, %0d from the set: STATUS %h, expected %h", set_edge + offset,
+                     offset, status, expected));
+    dropped_flag = expected[DROPPED];
+  end
+  checked("clear in the cycle of the set leaves DROPPED set, a clear one cycle later clears it");
+endtask
+
 // CORE RESET ALONE
 
 // Core reset in the middle of a build of the mid case. The reset is long
-// enough to read CORE_RESET and ABORTED while it is held.
-task automatic core_reset_in_build(bit in_list, string what);
+// enough to read CORE_RESET and ABORTED while it is held. With clear_first
+// DROPPED is cleared before START, so a set by the aborted build would show.
+task automatic core_reset_in_build(bit in_list, string what, bit clear_first);
   logic        error;
   logic [31:0] status;
   load_case(mid_case);
   configure_case();
+  if (clear_first)
+    reg_write(STATUS, 32'h1 << DROPPED, 1'b0);
   start_case(error);
   if (error)
     fail("START refused");
@@ -373,8 +474,9 @@
     if (status[CORE_RESET] && status[ABORTED])
       break;
   end
-  if (status !== ((1 << CORE_RESET) | (1 << ABORTED)))
-    fail($sformatf("%s: STATUS %h during the reset, expected CORE_RESET and ABORTED", what, status));
+  if (status !== with_dropped((1 << CORE_RESET) | (1 << ABORTED)))
+    fail($sformatf("%s: STATUS %h during the reset, expected %h", what, status,
+                   with_dropped((1 << CORE_RESET) | (1 << ABORTED))));
 
   // access in the first cycle of each clock after release
   #3.0;
@@ -386,8 +488,8 @@
   clk_edge(150);
   pclk_edge();
   wait_idle(status);
-  if (status !== (1 << ABORTED))
-    fail($sformatf("%s: STATUS %h after release, expected ABORTED", what, status));
+  if (status !== with_dropped(1 << ABORTED))
+    fail($sformatf("%s: STATUS %h after release, expected %h", what, status, with_dropped(1 << ABORTED)));
   check_held_stats(what);
   checked($sformatf("%s: ld_tready and lst_valid fell with rst_n, CORE_RESET and ABORTED shown, no START after release",
                  what));
@@ -397,6 +499,8 @@
   logic [31:0] status;
   logic [31:0] status_before;
   read_status(status_before);
+  if (!status_before[DROPPED])
+    fail($sformatf("%s: DROPPED clear before the reset", what));
   #0.5;
   release_pulse_cycle = 1;
   core_reset(reset_ns);
@@ -459,8 +563,9 @@
     if (also_apb) begin
       if (status !== 32'h0)
         fail($sformatf("both resets at %0d ns from the START write: STATUS %h, expected 0", delta, status));
-    end else if (!error && status !== (1 << ABORTED)) begin
-      fail($sformatf("rst_n at %0d ns from an accepted START: STATUS %h, expected ABORTED", delta, status));
+    end else if (!error && status !== with_dropped(1 << ABORTED)) begin
+      fail($sformatf("rst_n at %0d ns from an accepted START: STATUS %h, expected %h", delta, status,
+                     with_dropped(1 << ABORTED)));
     end else if (error && status !== status_before) begin
       fail($sformatf("rst_n at %0d ns from a refused START: STATUS %h, was %h", delta, status, status_before));
     end
@@ -480,6 +585,8 @@
   automatic int points = 0;
   automatic int done_count = 0;
   string        who;
+  logic [31:0]  aborted;        // STATUS if the build's end is lost
+  logic [31:0]  done;           // STATUS if it is reported
   load_case(small_case);
   if (also_apb)
     who = "both resets";
@@ -487,11 +594,14 @@
     who = "rst_n";
   for (int delta = first; delta <= last; delta += step) begin
     configure_case();
+    reg_write(STATUS, 32'h1 << DROPPED, 1'b0);
     start_case(error);
     if (error)
       fail("START refused");
     while (!stream_started)
       @(posedge clk);
+    aborted = with_dropped(1 << ABORTED);
+    done = with_dropped(case_stats[0]);
     wait_cycle(last_cycle_absolute() + delta);
     release_pulse_cycle = 1;
     fork
@@ -509,23 +619,23 @@
     if (also_apb) begin
       if (status !== 32'h0)
         fail($sformatf("both resets in cycle %s: STATUS %h, expected 0", from_last(delta), status));
-    end else if (delta <= 0 && status !== (1 << ABORTED)) begin
-      fail($sformatf("rst_n in cycle %s: STATUS %h, expected ABORTED", from_last(delta), status));
-    end else if (status !== (1 << ABORTED) && status !== (1 << DONE)) begin
-      fail($sformatf("rst_n in cycle %s: STATUS %h, expected DONE or ABORTED alone", from_last(delta), status));
-    end else if (delta >= 50 && status !== (1 << DONE)) begin
-      fail($sformatf("rst_n in cycle %s: STATUS %h, expected DONE", from_last(delta), status));
-    end else if (status === (1 << ABORTED) && done_count > 0) begin
+    end else if (delta <= 0 && status !== aborted) begin
+      fail($sformatf("rst_n in cycle %s: STATUS %h, expected %h", from_last(delta), status, aborted));
+    end else if (status !== aborted && status !== done) begin
+      fail($sformatf("rst_n in cycle %s: STATUS %h, expected %h or %h", from_last(delta), status, done, aborted));
+    end else if (delta >= 50 && status !== done) begin
+      fail($sformatf("rst_n in cycle %s: STATUS %h, expected %h", from_last(delta), status, done));
+    end else if (status === aborted && done_count > 0) begin
       fail($sformatf("rst_n in cycle %s: DONE lost after an earlier reset point kept it", from_last(delta)));
     end
-    if (!also_apb && status === (1 << DONE)) begin
+    if (!also_apb && status === done) begin
       check_stats(status);
       done_count++;
     end
     points++;
   end
   run_loaded_case();
-  checked($sformatf("R7: %s at minimum length in each cycle of a done handshake, %0d points, %0d reported DONE",
+  checked($sformatf("R7: %s at minimum length in each cycle of a done handshake, %0d points, %0d reported DONE, DROPPED only with DONE",
                  who, points, done_count));
 endtask
 
@@ -598,15 +708,15 @@
   run_case(mid_case);
   keep_stats();
   core_reset_idle("rst_n idle after an odd START count");
-  core_reset_in_build(1'b0, "R9: rst_n mid-load after an even START count");
+  core_reset_in_build(1'b0, "R9: rst_n mid-load after an even START count, DROPPED kept", 1'b0);
   run_case(mid_case);
   keep_stats();
   checked("full case after the mid-load reset checked exactly, with a credit returned in the first clk cycle after release");
-  core_reset_in_build(1'b1, "R9: rst_n mid-list after an even START count");
-  core_reset_in_build(1'b0, "R9: rst_n mid-load after an odd START count");
+  core_reset_in_build(1'b1, "R9: rst_n mid-list after an even START count, DROPPED not set", 1'b1);
+  core_reset_in_build(1'b0, "R9: rst_n mid-load after an odd START count", 1'b0);
   run_case(mid_case);
   keep_stats();
-  core_reset_in_build(1'b1, "R9: rst_n mid-list after an odd START count");
+  core_reset_in_build(1'b1, "R9: rst_n mid-list after an odd START count, DROPPED not set", 1'b1);
   run_case(mid_case);
   keep_stats();
   checked("full case after the mid-list reset checked exactly");
@@ -856,10 +966,15 @@
   apb_reset_in_build(1'b1, "R9: presetn mid-list after an odd START count");
   apb_reset_idle("presetn idle after an odd done count");
   run_case(mid_case);
+  if (!dropped_flag)
+    fail("DROPPED clear after a build with dropped results");
   apb_reset_idle("presetn idle after an odd START count");
+  checked("DROPPED cleared by presetn");
   apb_reset_idle("presetn idle after an even START count");
   load_case(long_case);
   apb_reset_in_build(1'b0, "R9: presetn mid-load");
+  load_case(stalled_drop_case);
+  apb_reset_in_build(1'b0, "presetn in a build with dropped results, DROPPED set at its DONE after presetn");
   checked("no START or done event from presetn alone; CREDITS read 16 and stayed locked after the count was loaded");
   sweep_apb_start(-19, 12, 1);
   sweep_apb_done(-3, 44, 1);
@@ -892,7 +1007,7 @@
   join
   pclk_edge();
   read_status(status);
-  if (status[BUSY] || status[DONE] || status[ABORTED] || status[LOAD_ERROR])
+  if (status[BUSY] || status[DONE] || status[ABORTED] || status[LOAD_ERROR] || status[DROPPED])
     fail($sformatf("%s: STATUS %h in the first access after release", what, status));
   clk_edge(150);
   pclk_edge();
