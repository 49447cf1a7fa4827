--- a/tb/plb_tb.sv
+++ b/tb/plb_tb.sv
@@ -21,6 +21,8 @@
   string mid_case;          // load and list long enough to reset in either
   string long_case;         // list long enough to outlast a run of APB reads
   string stalled_drop_case; // dropped results and a list stalled for 3,000 cycles
+  string open_z_cases[$];   // z open with RLIST above BOX_Z
+  string refused_case;      // START refused by RLIST > BOX_Z with z periodic
 
   task automatic name_cases();
     workload_case = "sustained";
@@ -40,6 +42,8 @@
     mid_case = "wrap_3x3";
     long_case = "list_4096";
     stalled_drop_case = "ring_drop";
+    open_z_cases = '{"open_z_reach", "open_z_slab"};
+    refused_case = "periodic_z_refused";
   endtask
 
   // REGISTER MAP
@@ -59,7 +63,7 @@
   localparam logic [11:0] STAT_ISSUE_SPAN = 12'h034;
   localparam logic [11:0] STAT_BUILD_CYCLES = 12'h038;
 
-  localparam logic [31:0] BLOCK_ID = 32'h504C_4201;
+  localparam logic [31:0] BLOCK_ID = 32'h504C_4203;
 
   localparam int BUSY = 0;
   localparam int DONE = 1;
@@ -67,6 +71,7 @@
   localparam int ABORTED = 3;
   localparam int CORE_RESET = 4;
   localparam int DROPPED = 5;
+  localparam int CONFIG_REFUSED = 6;
 
   localparam int PASS_CYCLES = (16 + LANE_TESTERS - 1) / LANE_TESTERS;
 
@@ -134,6 +139,7 @@
   int presetn_falls;
   logic [31:0] held_stats [0:5];   // statistics of the last build that ended
   bit          dropped_flag;       // STATUS.DROPPED as the bench expects it
+  bit          refused_flag;       // STATUS.CONFIG_REFUSED as the bench expects it
   string test_name;
 
   function automatic void fail(string message);
@@ -144,8 +150,8 @@
       $display("%0.3f ns: further errors not printed", $realtime);
   endfunction
 
-  function automatic logic [31:0] with_dropped(logic [31:0] status);
-    return status | (32'(dropped_flag) << DROPPED);
+  function automatic logic [31:0] with_flags(logic [31:0] status);
+    return status | (32'(dropped_flag) << DROPPED) | (32'(refused_flag) << CONFIG_REFUSED);
   endfunction
 
   function automatic void note(string message);
@@ -583,6 +589,7 @@
     presetn_falls++;
     credits_program = 16;
     dropped_flag = 1'b0;
+    refused_flag = 1'b0;
     #0.001;
     if (checking && apb_pready)
       fail("apb_pready did not fall with presetn");
@@ -681,6 +688,8 @@
           credits_program = apb_value[9:0];
         if (!apb_error && apb_address == STATUS && apb_value[DROPPED])
           dropped_flag = 1'b0;
+        if (!apb_error && apb_address == CTRL && apb_value[0])
+          refused_flag = 1'b0;
       end
       if (!apb_aborted && apb_kind == APB_CHECK) begin
         if (apb_error !== 1'b0)
@@ -802,8 +811,13 @@
           fail($sformatf("case %s: cfg or stats file short", step_text));
         if (beat_count == 0 || beat_count == MAX_BEATS)
           fail($sformatf("case %s: %0d beats read", step_text, beat_count));
-        if (beat_count > 0 && (case_accept[beat_count - 1] === '1 || case_accept[beat_count] !== '1))
+        // A case whose START the model refuses has no accepted beat.
+        if (case_stats[0][CONFIG_REFUSED] === 1'b1) begin
+          if (case_accept[0] !== '1)
+            fail($sformatf("case %s: accept lines for a refused START", step_text));
+        end else if (beat_count > 0 && (case_accept[beat_count - 1] === '1 || case_accept[beat_count] !== '1)) begin
           fail($sformatf("case %s: accept file does not match %0d beats", step_text, beat_count));
+        end
         if (list_count != case_stats[7])
           fail($sformatf("case %s: %0d list lines against %0d beats in the stats", step_text, list_count,
                          case_stats[7]));
@@ -885,8 +899,8 @@
         address = '{ERROR_CAUSE, STAT_PAIRS, STAT_ENTRIES, STAT_EMPTY, STAT_VISITS, STAT_ISSUE_SPAN};
         if (case_stats[0][DROPPED] !== (case_stats[4] != 0))
           fail($sformatf("case %s: model STATUS %h with STAT_EMPTY %0d", case_name, case_stats[0], case_stats[4]));
-        if (step_word !== with_dropped(case_stats[0]))
-          fail($sformatf("case %s: STATUS %h, expected %h", case_name, step_word, with_dropped(case_stats[0])));
+        if (step_word !== with_flags(case_stats[0]))
+          fail($sformatf("case %s: STATUS %h, expected %h", case_name, step_word, with_flags(case_stats[0])));
         dropped_flag = step_word[DROPPED];
         for (int i = 1; i < 7; i++) begin
           reg_read(address[i], data, error);
@@ -1108,6 +1122,7 @@
     for (int i = 0; i < 6; i++)
       held_stats[i] = '1;
     dropped_flag = 1'b0;
+    refused_flag = 1'b0;
 
     rst_n = 1'b0;
     presetn = 1'b0;
@@ -1149,14 +1164,15 @@
     wait_idle(data, 10);
     if (data !== 32'h0)
       fail($sformatf("STATUS %h after power-up", data));
-    checked("R8: power-up from the start contents with both resets at their minimum length, ID served in the first access");
+    checked($sformatf("%s, ID %h served in the first access",
+                      "R8: power-up from the start contents with both resets at their minimum length", BLOCK_ID));
 
     case (test_name)
       "workload":    test_workload();
       "review":      test_list_cases(review_cases, "review");
       "random":      test_list_cases(random_cases, "random");
       "exclusions":  test_list_cases(exclusion_cases, "exclusions");
-      "periodic":    test_list_cases(periodic_cases, "periodic");
+      "periodic":    test_periodic();
       "starve":      test_starve();
       "long":        test_list_cases(long_cases, "long");
       "errors":      test_errors();
--- a/tb/plb_tb_tests.svh
+++ b/tb/plb_tb_tests.svh
@@ -237,19 +237,25 @@
   reg_write(RLIST, rlist, 1'b0);
 endtask
 
+// The block is idle, so the refusal is the range check's and sets CONFIG_REFUSED.
 task automatic check_start_refused(logic [31:0] grid, logic [31:0] box_xy, logic [31:0] box_z, logic [31:0] rlist,
                                    string what);
   logic [31:0] status;
+  logic [31:0] status_before;
   configure(grid, box_xy, box_z, rlist);
+  read_status(status_before);
   reg_write(CTRL, 32'h1, 1'b1);
+  refused_flag = 1'b1;
   read_status(status);
-  if (status[BUSY])
-    fail($sformatf("%s: BUSY after a refused START", what));
+  if (status !== (status_before | (1 << CONFIG_REFUSED)))
+    fail($sformatf("%s: STATUS %h after a refused START, expected %h", what, status,
+                   status_before | (1 << CONFIG_REFUSED)));
   clk_edge(40);
   pclk_edge();
   read_status(status);
-  if (status[BUSY])
-    fail($sformatf("%s: BUSY after a refused START", what));
+  if (status !== (status_before | (1 << CONFIG_REFUSED)))
+    fail($sformatf("%s: STATUS %h 40 cycles after a refused START, expected %h", what, status,
+                   status_before | (1 << CONFIG_REFUSED)));
 endtask
 
 task automatic test_apb();
@@ -297,11 +303,11 @@
   // S2: START refused beyond the half shell's reach, BUSY stays clear
   check_start_refused(32'h003, {16'hFFFF, 16'd1000}, 32'hFFFF, 32'd251, "RLIST*NX > BOX_X");
   check_start_refused(32'h030, {16'd1000, 16'hFFFF}, 32'hFFFF, 32'd251, "RLIST*NY > BOX_Y");
-  check_start_refused(32'h000, 32'hFFFF_FFFF, 32'd250, 32'd251, "RLIST > BOX_Z");
+  check_start_refused(32'h400, 32'hFFFF_FFFF, 32'd250, 32'd251, "RLIST > BOX_Z with z periodic");
   check_start_refused(32'h00F, 32'hFFFF_FFFF, 32'hFFFF, 32'h1000, "RLIST*NX of 17 bits");
   check_start_refused(32'h0F0, 32'hFFFF_FFFF, 32'hFFFF, 32'h1000, "RLIST*NY of 17 bits");
   check_start_refused(32'h7FF, 32'hFFFF_FFFF, 32'hFFFF, 32'hFFFF, "RLIST*NX of 20 bits");
-  checked("S2: START refused for RLIST*NX > BOX_X, RLIST*NY > BOX_Y, RLIST > BOX_Z and products beyond 16 bits");
+  checked("S2: START refused for RLIST*NX > BOX_X, RLIST*NY > BOX_Y, RLIST > BOX_Z with z periodic and products beyond 16 bits, CONFIG_REFUSED set by each");
 
   // at the reach exactly, the START is accepted
   make_empty_domain(8, 32'h013, {16'd500, 16'd1000}, 32'd250, 32'd250);
@@ -364,8 +370,8 @@
     if (status[CORE_RESET])
       break;
   end
-  if (status !== with_dropped((1 << DONE) | (1 << CORE_RESET)))
-    fail($sformatf("STATUS %h during a core reset, expected %h", status, with_dropped((1 << DONE) | (1 << CORE_RESET))));
+  if (status !== with_flags((1 << DONE) | (1 << CORE_RESET)))
+    fail($sformatf("STATUS %h during a core reset, expected %h", status, with_flags((1 << DONE) | (1 << CORE_RESET))));
   check_writes_refused("writes during a core reset");
   reg_write(STATUS, 32'hFFFF_FFFF, 1'b0);
   reg_check(STATUS, (1 << DONE) | (1 << CORE_RESET), "DROPPED cleared during a core reset");
@@ -383,6 +389,12 @@
 
   dropped_at_done();
   run_case(small_case);
+
+  // CONFIG_REFUSED from presetn, which clears DONE and DROPPED
+  #0.5;
+  apb_reset(reset_ns);
+  pclk_edge();
+  check_config_refused();
 endtask
 
 // DROPPED AGAINST THE DONE EVENT
@@ -474,9 +486,9 @@
     if (status[CORE_RESET] && status[ABORTED])
       break;
   end
-  if (status !== with_dropped((1 << CORE_RESET) | (1 << ABORTED)))
+  if (status !== with_flags((1 << CORE_RESET) | (1 << ABORTED)))
     fail($sformatf("%s: STATUS %h during the reset, expected %h", what, status,
-                   with_dropped((1 << CORE_RESET) | (1 << ABORTED))));
+                   with_flags((1 << CORE_RESET) | (1 << ABORTED))));
 
   // access in the first cycle of each clock after release
   #3.0;
@@ -488,8 +500,8 @@
   clk_edge(150);
   pclk_edge();
   wait_idle(status);
-  if (status !== with_dropped(1 << ABORTED))
-    fail($sformatf("%s: STATUS %h after release, expected %h", what, status, with_dropped(1 << ABORTED)));
+  if (status !== with_flags(1 << ABORTED))
+    fail($sformatf("%s: STATUS %h after release, expected %h", what, status, with_flags(1 << ABORTED)));
   check_held_stats(what);
   checked($sformatf("%s: ld_tready and lst_valid fell with rst_n, CORE_RESET and ABORTED shown, no START after release",
                  what));
@@ -563,9 +575,9 @@
     if (also_apb) begin
       if (status !== 32'h0)
         fail($sformatf("both resets at %0d ns from the START write: STATUS %h, expected 0", delta, status));
-    end else if (!error && status !== with_dropped(1 << ABORTED)) begin
+    end else if (!error && status !== with_flags(1 << ABORTED)) begin
       fail($sformatf("rst_n at %0d ns from an accepted START: STATUS %h, expected %h", delta, status,
-                     with_dropped(1 << ABORTED)));
+                     with_flags(1 << ABORTED)));
     end else if (error && status !== status_before) begin
       fail($sformatf("rst_n at %0d ns from a refused START: STATUS %h, was %h", delta, status, status_before));
     end
@@ -600,8 +612,8 @@
       fail("START refused");
     while (!stream_started)
       @(posedge clk);
-    aborted = with_dropped(1 << ABORTED);
-    done = with_dropped(case_stats[0]);
+    aborted = with_flags(1 << ABORTED);
+    done = with_flags(case_stats[0]);
     wait_cycle(last_cycle_absolute() + delta);
     release_pulse_cycle = 1;
     fork
@@ -1046,3 +1058,235 @@
     fail($sformatf("STATUS %h after %0d idle cycles", status, length));
   checked($sformatf("idle: sustained case configured, no START, %0d cycles with no transfer and STATUS 0", length));
 endtask
+
+// METAL REVISION: OPEN Z
+
+// START for the loaded case, which the model refuses: pslverr, the case's
+// STATUS bits added to the ones before, BUSY clear and no load.
+task automatic start_refused_case();
+  logic [31:0] status_before;
+  logic [31:0] status;
+  if (case_stats[0] !== (1 << CONFIG_REFUSED) || list_count != 0)
+    fail($sformatf("case %s: model STATUS %h and %0d list beats, expected a refused START", case_name, case_stats[0],
+                   list_count));
+  configure_case();
+  read_status(status_before);
+  reg_write(CTRL, 32'h1, 1'b1);
+  refused_flag = 1'b1;
+  for (int i = 0; i < 2; i++) begin
+    read_status(status);
+    if (status !== (status_before | case_stats[0]))
+      fail($sformatf("case %s: STATUS %h after the refused START, expected %h", case_name, status,
+                     status_before | case_stats[0]));
+    clk_edge(40);
+    pclk_edge();
+  end
+endtask
+
+task automatic check_open_z();
+  logic [31:0] status;
+  logic        error;
+  foreach (open_z_cases[i]) begin
+    load_case(open_z_cases[i]);
+    if (case_cfg[0][10] || case_cfg[3] <= case_cfg[2])
+      fail($sformatf("case %s: z periodic or RLIST %0d not above BOX_Z %0d", case_name, case_cfg[3], case_cfg[2]));
+    run_loaded_case();
+    checked($sformatf("z open with RLIST %0d above BOX_Z %0d: START accepted, list and statistics as the model's, %s",
+                      case_cfg[3], case_cfg[2], case_name));
+  end
+
+  // the reach domain with z periodic
+  load_case(refused_case);
+  if (!case_cfg[0][10] || case_cfg[3] <= case_cfg[2])
+    fail($sformatf("case %s: z open or RLIST %0d not above BOX_Z %0d", case_name, case_cfg[3], case_cfg[2]));
+  start_refused_case();
+  checked("z periodic with RLIST above BOX_Z: START refused with pslverr, CONFIG_REFUSED set, BUSY clear, no load");
+  run_case(open_z_cases[0]);
+  checked("CONFIG_REFUSED cleared by an accepted START with z open");
+
+  // x and y reach on an open z
+  check_start_refused(32'h003, {16'hFFFF, 16'd1000}, 32'd100, 32'd251, "RLIST*NX > BOX_X with z open");
+  check_start_refused(32'h030, {16'd1000, 16'hFFFF}, 32'd100, 32'd251, "RLIST*NY > BOX_Y with z open");
+  make_empty_domain(8, 32'h013, {16'd500, 16'd1000}, 32'd100, 32'd250);
+  configure(case_cfg[0], case_cfg[1], case_cfg[2], case_cfg[3]);
+  start_case(error);
+  if (error)
+    fail("START refused at RLIST*NX = BOX_X and RLIST*NY = BOX_Y with z open and RLIST above BOX_Z");
+  wait_case(status, 5000);
+  check_stats(status);
+  checked("x and y reach checked with z open and RLIST above BOX_Z: refused one past it with CONFIG_REFUSED, accepted at it");
+endtask
+
+task automatic test_periodic();
+  test_list_cases(periodic_cases, "periodic");
+  check_open_z();
+endtask
+
+// METAL REVISION: CONFIG_REFUSED
+
+task automatic expect_status(logic [31:0] expected, string what);
+  logic [31:0] status;
+  read_status(status);
+  if (status !== with_flags(expected))
+    fail($sformatf("%s: STATUS %h, expected %h", what, status, with_flags(expected)));
+endtask
+
+// Writes refused for another reason than the range check, and writes to
+// CTRL and STATUS that start nothing. CTRL at 0x404 is unmapped, so a write
+// there with bit 0 set is no START.
+task automatic other_refusals(logic [31:0] expected, string what);
+  logic [11:0] address [0:5];
+  logic [31:0] data;
+  logic        error;
+  address = '{ID, ERROR_CAUSE, STAT_PAIRS, STAT_BUILD_CYCLES, 12'h03C, 12'h404};
+  for (int i = 0; i < 6; i++) begin
+    reg_write(address[i], 32'hFFFF_FFFF, 1'b1);
+    expect_status(expected, $sformatf("%s, write to %h refused", what, address[i]));
+  end
+  reg_read(12'h0FC, data, error);
+  if (!error)
+    fail($sformatf("%s: unmapped read without pslverr", what));
+  reg_write(CREDITS, 32'h0, 1'b1);
+  expect_status(expected, {what, ", CREDITS write of 0 refused"});
+  if (credits_loaded) begin
+    reg_write(CREDITS, 32'd5, 1'b1);
+    expect_status(expected, {what, ", CREDITS write after START refused"});
+  end
+  reg_write(CTRL, 32'h0, 1'b0);
+  reg_write(STATUS, 32'hFFFF_FFFF, 1'b0);
+  reg_write(STATUS, 32'h0, 1'b0);
+  expect_status(expected, {what, ", CTRL written with bit 0 clear and STATUS written"});
+endtask
+
+task automatic wait_core_reset(string what);
+  logic [31:0] status;
+  #0.5;
+  rst_n = 1'b0;
+  pclk_edge();
+  for (int i = 0; i < 10; i++) begin
+    read_status(status);
+    if (status[CORE_RESET])
+      break;
+  end
+  if (!status[CORE_RESET])
+    fail($sformatf("%s: no CORE_RESET", what));
+endtask
+
+task automatic end_core_reset();
+  logic [31:0] status;
+  #3.0;
+  rst_n = 1'b1;
+  pclk_edge();
+  wait_idle(status);
+endtask
+
+// A bad range cannot be written while BUSY, because configuration writes are
+// refused then and a START with a bad range is never accepted. The START
+// refused for BUSY therefore meets a good range, and the bad range is tried
+// with the refusal for CORE_RESET instead.
+task automatic check_config_refused();
+  logic [31:0] status;
+  logic        error;
+
+  // set by the range check alone
+  expect_status(32'h0, "after presetn");
+  other_refusals(32'h0, "idle, CONFIG_REFUSED clear");
+  configure(32'h400, 32'hFFFF_FFFF, 32'd99, 32'd100);
+  expect_status(32'h0, "bad range written");
+  checked("no refusal but the range check's sets CONFIG_REFUSED: read-only, unmapped and CREDITS refusals, configuration with a bad range");
+  reg_write(CTRL, 32'h1, 1'b1);
+  refused_flag = 1'b1;
+  for (int i = 0; i < 6; i++)
+    expect_status(32'h0, $sformatf("read %0d after a START refused by the range check", i));
+  clk_edge(40);
+  pclk_edge();
+  expect_status(32'h0, "40 cycles after the refused START");
+  checked("CONFIG_REFUSED set by a START refused for RLIST > BOX_Z with z periodic, held through every read of STATUS");
+
+  // kept by every other access
+  other_refusals(32'h0, "idle, CONFIG_REFUSED set");
+  configure(32'h000, 32'hFFFF_FFFF, 32'hFFFF, 32'd100);
+  expect_status(32'h0, "good range written");
+  configure(32'h400, 32'hFFFF_FFFF, 32'd99, 32'd100);
+  reg_write(CTRL, 32'h1, 1'b1);
+  expect_status(32'h0, "second START refused by the range check");
+  checked("CONFIG_REFUSED kept by refused writes, STATUS writes, configuration writes and a second range refusal");
+
+  // START refused in a core reset, with the flag set
+  wait_core_reset("flag set");
+  reg_write(CTRL, 32'h1, 1'b1);
+  expect_status(1 << CORE_RESET, "START with a bad range during a core reset, flag set");
+  reg_write(GRID, 32'h400, 1'b1);
+  expect_status(1 << CORE_RESET, "configuration write during a core reset, flag set");
+  end_core_reset();
+  expect_status(32'h0, "after the core reset, flag set");
+  checked("CONFIG_REFUSED kept through a core reset and the START and configuration writes refused in it");
+
+  // cleared by presetn
+  #0.5;
+  apb_reset(reset_ns);
+  pclk_edge();
+  expect_status(32'h0, "first access after presetn");
+  check_reset_values("CONFIG_REFUSED after presetn", 0);
+  checked("CONFIG_REFUSED cleared by presetn, clear in the first access after it");
+
+  // START refused in a core reset, with the flag clear
+  configure(32'h400, 32'hFFFF_FFFF, 32'd99, 32'd100);
+  wait_core_reset("flag clear");
+  reg_write(CTRL, 32'h1, 1'b1);
+  expect_status(1 << CORE_RESET, "START with a bad range during a core reset, flag clear");
+  reg_write(BOX_Z, 32'hFFFF, 1'b1);
+  expect_status(1 << CORE_RESET, "configuration write during a core reset, flag clear");
+  end_core_reset();
+  expect_status(32'h0, "after the core reset, flag clear");
+  checked("START with a bad range refused while CORE_RESET is set leaves CONFIG_REFUSED clear");
+  reg_write(CTRL, 32'h1, 1'b1);
+  refused_flag = 1'b1;
+  expect_status(32'h0, "START refused by the range check after the core reset");
+  checked("the same START refused by the range check alone after the core reset sets CONFIG_REFUSED");
+
+  // START in the pclk cycle in which rst_n asserts, decided before CORE_RESET is set
+  #0.5;
+  apb_reset(reset_ns);
+  pclk_edge();
+  configure(32'h400, 32'hFFFF_FFFF, 32'd99, 32'd100);
+  #0.5;
+  rst_n = 1'b0;
+  reg_write(CTRL, 32'h1, 1'b1);
+  refused_flag = 1'b1;
+  pclk_edge(2);
+  expect_status(1 << CORE_RESET, "START with a bad range as rst_n asserts");
+  end_core_reset();
+  expect_status(32'h0, "after the core reset");
+  checked("START with a bad range in the pclk cycle in which rst_n asserts is refused by the range check and sets CONFIG_REFUSED");
+
+  // cleared by an accepted START
+  load_case(busy_case);
+  if (case_stats[4] != 0)
+    fail($sformatf("case %s drops results", case_name));
+  configure_case();
+  expect_status(32'h0, "configuration of the case written");
+  start_case(error);
+  if (error)
+    fail("START refused");
+  read_status(status);
+  if (status !== with_flags(1 << BUSY))
+    fail($sformatf("STATUS %h in the access after an accepted START, expected %h", status, with_flags(1 << BUSY)));
+  checked("CONFIG_REFUSED cleared by an accepted START, clear with BUSY in the next access");
+
+  // refusals while BUSY, in the load and in the list, which the receiver
+  // stalls for 1,500 cycles
+  wait_beats(1);
+  pclk_edge();
+  check_writes_refused("writes while BUSY in the load");
+  expect_status(1 << BUSY, "writes refused while BUSY in the load");
+  wait_list(2);
+  pclk_edge();
+  check_writes_refused("writes while BUSY in the list");
+  other_refusals(1 << BUSY, "BUSY in the list");
+  wait_case(status);
+  check_stats(status);
+  checked("START, configuration and CREDITS writes refused while BUSY leave CONFIG_REFUSED clear, build exact");
+  other_refusals(1 << DONE, "after the build");
+  checked("refusals after the build leave CONFIG_REFUSED clear");
+endtask
--- a/tests/four_state_tb.sv
+++ b/tests/four_state_tb.sv
@@ -19,7 +19,7 @@
   localparam logic [11:0] BOX_Z = 12'h018;
   localparam logic [11:0] RLIST = 12'h01C;
   localparam logic [11:0] CREDITS = 12'h020;
-  localparam logic [31:0] BLOCK_ID = 32'h504C_4201;
+  localparam logic [31:0] BLOCK_ID = 32'h504C_4203;
 
   // PORTS
   logic         clk;
