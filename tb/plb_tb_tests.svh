// TEST TASKS

// Wait until cycle m has begun, then step 0.3 ns into it.
task automatic wait_cycle(int m);
  while (1) begin
    @(posedge clk);
    #0.1;
    if (cyc >= m)
      break;
  end
  #0.2;
endtask

task automatic wait_beats(int count);
  while (beat_index < count && stream_armed)
    @(posedge clk);
  #0.3;
endtask

task automatic wait_list(int count);
  while (list_index < count && rst_n)
    @(posedge clk);
  #0.3;
endtask

// Step on to a cycle that carries a list beat, or a load beat offered with ld_tready high.
task automatic wait_beat_cycle(bit in_list, string what);
  for (int i = 0; i < 5000; i++) begin
    if (in_list ? lst_valid : (ld_tready && ld_tvalid))
      return;
    @(posedge clk);
    #0.3;
  end
  fail($sformatf("%s: no cycle with a beat to reset in", what));
endtask

task automatic wait_started(int limit, output bit started);
  automatic int deadline = cyc + limit;
  while (cyc < deadline && !stream_started)
    @(posedge clk);
  started = stream_started;
endtask

function automatic string from_last(int delta);
  return (delta < 0) ? $sformatf("L%0d", delta) : $sformatf("L+%0d", delta);
endfunction

function automatic int last_cycle_absolute();
  return cycle0 + int'(case_list[list_count - 1][287:264]);
endfunction

task automatic check_held_stats(string what);
  logic [31:0] data;
  logic        error;
  logic [11:0] address [0:5];
  address = '{ERROR_CAUSE, STAT_PAIRS, STAT_ENTRIES, STAT_EMPTY, STAT_VISITS, STAT_ISSUE_SPAN};
  for (int i = 0; i < 6; i++) begin
    reg_read(address[i], data, error);
    if (held_stats[i] !== '1 && data !== held_stats[i])
      fail($sformatf("%s: register %h reads %h, expected the last build's %h", what, address[i], data, held_stats[i]));
  end
endtask

task automatic keep_stats();
  for (int i = 0; i < 6; i++)
    held_stats[i] = case_stats[i + 1];
endtask

task automatic check_config(logic [31:0] grid, logic [31:0] box_xy, logic [31:0] box_z, logic [31:0] rlist,
                            logic [31:0] credits, string what);
  reg_check(GRID, grid, what);
  reg_check(BOX_XY, box_xy, what);
  reg_check(BOX_Z, box_z, what);
  reg_check(RLIST, rlist, what);
  reg_check(CREDITS, credits, what);
endtask

// Every configuration write and START refused, registers unchanged
task automatic check_writes_refused(string what);
  logic [31:0] grid;
  logic [31:0] box_xy;
  logic [31:0] box_z;
  logic [31:0] rlist;
  logic [31:0] credits;
  logic [31:0] status;
  logic        error;
  reg_read(GRID, grid, error);
  reg_read(BOX_XY, box_xy, error);
  reg_read(BOX_Z, box_z, error);
  reg_read(RLIST, rlist, error);
  reg_read(CREDITS, credits, error);
  reg_write(GRID, ~grid, 1'b1);
  reg_write(BOX_XY, ~box_xy, 1'b1);
  reg_write(BOX_Z, ~box_z, 1'b1);
  reg_write(RLIST, ~rlist, 1'b1);
  reg_write(CREDITS, ~credits, 1'b1);
  reg_write(CTRL, 32'h1, 1'b1);
  check_config(grid, box_xy, box_z, rlist, credits, what);
endtask

// RUNS OF CASES

task automatic test_list_cases(string names[$], string label);
  foreach (names[i]) begin
    run_case(names[i]);
    case (names[i])
      "shared_words": checked("R1: short columns sharing bounds words, list against the model");
      "dense": checked("R3: dense domain with every box surviving, survivor-queue and i-buffer stalls timed by the list");
      "dense_periodic": checked("S1: survivor-queue reserve with the queue filling, timed by the list");
      "last_column": checked("S4: one visit a cluster, i-buffer reuse timed by the list");
      "exclusions": checked("R2: exclusions on the last column, back-to-back tagged beats, later record kept");
      "list_4096": checked("R4: 4,096 entries end with an empty lst_last beat under a credit");
      "empty_domain": checked("R4: empty list is one empty lst_last beat");
      "empty_masks": checked("R4: list of empty-mask self pairs");
      "wrap_1x1": checked("periodic wrap with all 14 forward images");
      "boundary_3", "boundary_5": checked({"distances at rlist squared and one past it in every tester, ", names[i]});
      "full_range": checked("coordinates over the full 16-bit range with boxes near 65,535 on every axis");
      "padded_exclusions": checked("R2: five exclusion entries on every cluster and padded slots on the cutoff");
      "cutoff_bits": checked("differences near 11,600 across the cutoff at rlist 11,600");
      default: checked({label, " case ", names[i]});
    endcase
  end
endtask

task automatic test_workload();
  logic [31:0] pairs;
  logic [31:0] span;
  logic        error;
  longint      figure;
  run_case(workload_case);
  reg_read(STAT_PAIRS, pairs, error);
  reg_read(STAT_ISSUE_SPAN, span, error);
  if (span == 0) begin
    fail("STAT_ISSUE_SPAN is 0 after the workload");
    figure = 0;
  end else begin
    figure = (64'd1000 * pairs) / span;
  end
  $display("FIGURE cluster_pairs_per_kcycle %0d", figure);
  checked($sformatf("R11: %0d cluster pairs in %0d cycles at TESTERS %0d, peak %0d a kcycle, bar %0d", pairs, span,
                 LANE_TESTERS, 4000 / PASS_CYCLES, 3600 / PASS_CYCLES));
  if (figure * PASS_CYCLES < 3600)
    fail($sformatf("throughput %0d a kcycle is below 90%% of the peak at TESTERS %0d", figure, LANE_TESTERS));
  checked("R3, S1: sustained dense workload checked against the model cycle for cycle");

  // The lane is signed off with this run alone, so its mask cases follow the figure here.
  test_list_cases(lane_cases, "workload");
endtask

task automatic test_errors();
  logic [31:0] data;
  logic        error;
  foreach (error_cases[i]) begin
    load_case(error_cases[i]);
    if (list_count != 0)
      fail($sformatf("case %s: a load error case with %0d list beats", case_name, list_count));
    if (case_stats[0] !== 32'h6)
      fail($sformatf("case %s: model STATUS %h, expected DONE and LOAD_ERROR", case_name, case_stats[0]));
    run_loaded_case();
    reg_read(ERROR_CAUSE, data, error);
    checked($sformatf("case %s: ERROR_CAUSE %05b", case_name, data[4:0]));
    if (data[4:0] == 0)
      fail($sformatf("case %s: no error cause", case_name));
  end
  checked("R6: every load error cause refused with STATUS.LOAD_ERROR, ERROR_CAUSE and no list beat");
endtask

// CREDITS

task automatic test_starve();
  logic        error;
  logic [31:0] status;

  // S5: credits returned before the first START add to the programmed count
  load_case(starve_cases[0]);
  extra_pulses = 2;
  while (extra_pulses > 0)
    @(posedge clk);
  configure_case();
  reg_check(CREDITS, case_cfg[4] - 2, "CREDITS less the early returns");
  start_case(error);
  if (error)
    fail("START refused");

  // S6: START refused while the ring holds a stalled list
  wait_list(list_count / 2);
  pclk_edge();
  reg_write(CTRL, 32'h1, 1'b1);
  reg_write(CREDITS, case_cfg[4], 1'b1);
  checked("S6: START and CREDITS refused while the ring holds a stalled list");
  wait_case(status);
  check_stats(status);
  reg_check(CREDITS, case_cfg[4] - 2, "CREDITS after the build");
  checked("S5: two credits returned before the first START added to the programmed count, list exact");

  // S5: the second START keeps the counter and does not reload CREDITS
  run_loaded_case();
  checked("S5: second START kept the credit counter");

  for (int i = 1; i < starve_cases.size(); i++)
    run_case(starve_cases[i]);
  checked("crd_return in the cycle a beat takes a credit counted both ways under starvation");
endtask

// REGISTERS AND REQUESTS THAT MEET

// CREDITS refuses 0, so it keeps its last value there
task automatic check_read_write(logic [11:0] address, logic [31:0] mask);
  reg_write(address, 32'hFFFF_FFFF, 1'b0);
  reg_check(address, mask, "read-write mask");
  reg_write(address, 32'h0, address == CREDITS);
  reg_check(address, (address == CREDITS) ? mask : 32'h0, "read-write zero");
  reg_write(address, 32'hA5A5_A5A5, 1'b0);
  reg_check(address, 32'hA5A5_A5A5 & mask, "read-write pattern");
  reg_write(address, 32'h5A5A_5A5A, 1'b0);
  reg_check(address, 32'h5A5A_5A5A & mask, "read-write pattern");
endtask

task automatic configure(logic [31:0] grid, logic [31:0] box_xy, logic [31:0] box_z, logic [31:0] rlist);
  reg_write(GRID, grid, 1'b0);
  reg_write(BOX_XY, box_xy, 1'b0);
  reg_write(BOX_Z, box_z, 1'b0);
  reg_write(RLIST, rlist, 1'b0);
endtask

task automatic check_start_refused(logic [31:0] grid, logic [31:0] box_xy, logic [31:0] box_z, logic [31:0] rlist,
                                   string what);
  logic [31:0] status;
  configure(grid, box_xy, box_z, rlist);
  reg_write(CTRL, 32'h1, 1'b1);
  read_status(status);
  if (status[BUSY])
    fail($sformatf("%s: BUSY after a refused START", what));
  clk_edge(40);
  pclk_edge();
  read_status(status);
  if (status[BUSY])
    fail($sformatf("%s: BUSY after a refused START", what));
endtask

task automatic test_apb();
  logic [31:0] data;
  logic [31:0] status;
  logic        error;
  logic [11:0] read_only [0:8];
  logic [31:0] read_only_value [0:8];
  logic [11:0] unmapped [0:7];

  check_reset_values("reset values", 0);

  // read-write registers and their reserved bits
  check_read_write(GRID, 32'h0000_07FF);
  check_read_write(BOX_XY, 32'hFFFF_FFFF);
  check_read_write(BOX_Z, 32'h0000_FFFF);
  check_read_write(RLIST, 32'h0000_FFFF);
  check_read_write(CREDITS, 32'h0000_03FF);
  configure(32'h0, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0);
  reg_write(CREDITS, 32'd16, 1'b0);
  reg_check(CTRL, 32'h0, "CTRL reads 0");
  checked("read-write registers, reserved bits, CREDITS write of 0 refused");

  // read-only registers
  read_only = '{ID, STATUS, ERROR_CAUSE, STAT_PAIRS, STAT_ENTRIES, STAT_EMPTY, STAT_VISITS, STAT_ISSUE_SPAN,
                STAT_BUILD_CYCLES};
  read_only_value = '{BLOCK_ID, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
  for (int i = 0; i < 9; i++) begin
    reg_write(read_only[i], 32'hFFFF_FFFF, 1'b1);
    reg_check(read_only[i], read_only_value[i], "write to a read-only register");
  end

  // unmapped addresses, including aliases of mapped ones
  unmapped = '{12'h03C, 12'h040, 12'h0FC, 12'h100, 12'h410, 12'h810, 12'hC20, 12'hFFC};
  for (int i = 0; i < 8; i++) begin
    reg_read(unmapped[i], data, error);
    if (data !== 32'h0 || error !== 1'b1)
      fail($sformatf("unmapped %h reads %h pslverr %b", unmapped[i], data, error));
    reg_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
  end
  check_config(32'h0, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0, 32'd16, "after unmapped writes");
  reg_check(STATUS, 32'h0, "after unmapped writes");
  checked("register access: reset values, reserved bits, read-only and unmapped addresses");

  // S2: START refused beyond the half shell's reach, BUSY stays clear
  check_start_refused(32'h003, {16'hFFFF, 16'd1000}, 32'hFFFF, 32'd251, "RLIST*NX > BOX_X");
  check_start_refused(32'h030, {16'd1000, 16'hFFFF}, 32'hFFFF, 32'd251, "RLIST*NY > BOX_Y");
  check_start_refused(32'h000, 32'hFFFF_FFFF, 32'd250, 32'd251, "RLIST > BOX_Z");
  check_start_refused(32'h00F, 32'hFFFF_FFFF, 32'hFFFF, 32'h1000, "RLIST*NX of 17 bits");
  check_start_refused(32'h0F0, 32'hFFFF_FFFF, 32'hFFFF, 32'h1000, "RLIST*NY of 17 bits");
  check_start_refused(32'h7FF, 32'hFFFF_FFFF, 32'hFFFF, 32'hFFFF, "RLIST*NX of 20 bits");
  checked("S2: START refused for RLIST*NX > BOX_X, RLIST*NY > BOX_Y, RLIST > BOX_Z and products beyond 16 bits");

  // at the reach exactly, the START is accepted
  make_empty_domain(8, 32'h013, {16'd500, 16'd1000}, 32'd250, 32'd250);
  configure(case_cfg[0], case_cfg[1], case_cfg[2], case_cfg[3]);
  start_case(error);
  if (error)
    fail("START refused at RLIST*NX = BOX_X, RLIST*NY = BOX_Y, RLIST = BOX_Z");
  wait_case(status, 5000);
  check_stats(status);

  // S5: CREDITS refused after the first START
  reg_write(CREDITS, 32'd5, 1'b1);
  reg_check(CREDITS, 32'd16, "CREDITS after a refused write");
  checked("S5: CREDITS write refused after the first START");

  // writes while BUSY, during the load and with the list stalled
  load_case(busy_case);
  configure_case();
  start_case(error);
  if (error)
    fail("START refused");
  wait_beats(1);
  pclk_edge();
  read_status(status);
  if (!status[BUSY])
    fail("BUSY clear during a load");
  check_writes_refused("writes while BUSY in the load");
  wait_list(list_count / 2);
  pclk_edge();
  check_writes_refused("writes while BUSY in the list");
  wait_case(status);
  check_stats(status);
  checked("S6: START and configuration writes refused while BUSY and while the list drains, running build exact");

  // writes during a core reset
  #0.5;
  rst_n = 1'b0;
  pclk_edge();
  for (int i = 0; i < 10; i++) begin
    read_status(status);
    if (status[CORE_RESET])
      break;
  end
  if (!status[CORE_RESET] || status[BUSY])
    fail($sformatf("STATUS %h during a core reset", status));
  check_writes_refused("writes during a core reset");
  #3.0;
  rst_n = 1'b1;
  pclk_edge();
  wait_idle(status);
  checked("START and configuration writes refused while CORE_RESET is set");

  // S5: CREDITS accepted again after the core reset
  reg_write(CREDITS, 32'd7, 1'b0);
  reg_check(CREDITS, 32'd7, "CREDITS after a core reset");
  checked("S5: CREDITS write accepted after the next core reset");

  run_case(small_case);
endtask

// CORE RESET ALONE

// Core reset in the middle of a build of the mid case. The reset is long
// enough to read CORE_RESET and ABORTED while it is held.
task automatic core_reset_in_build(bit in_list, string what);
  logic        error;
  logic [31:0] status;
  load_case(mid_case);
  configure_case();
  start_case(error);
  if (error)
    fail("START refused");
  if (in_list)
    wait_list(list_count / 2);
  else
    wait_beats(beat_count / 2);
  wait_beat_cycle(in_list, what);
  release_pulse_cycle = 1;
  rst_n = 1'b0;
  pclk_edge();
  for (int i = 0; i < 10; i++) begin
    read_status(status);
    if (status[CORE_RESET] && status[ABORTED])
      break;
  end
  if (status !== ((1 << CORE_RESET) | (1 << ABORTED)))
    fail($sformatf("%s: STATUS %h during the reset, expected CORE_RESET and ABORTED", what, status));

  // access in the first cycle of each clock after release
  #3.0;
  rst_n = 1'b1;
  pclk_edge();
  read_status(status);
  if (status[BUSY] || !status[ABORTED])
    fail($sformatf("%s: STATUS %h in the first access after release", what, status));
  clk_edge(150);
  pclk_edge();
  wait_idle(status);
  if (status !== (1 << ABORTED))
    fail($sformatf("%s: STATUS %h after release, expected ABORTED", what, status));
  check_held_stats(what);
  checked($sformatf("%s: ld_tready and lst_valid fell with rst_n, CORE_RESET and ABORTED shown, no START after release",
                 what));
endtask

task automatic core_reset_idle(string what);
  logic [31:0] status;
  logic [31:0] status_before;
  read_status(status_before);
  #0.5;
  release_pulse_cycle = 1;
  core_reset(reset_ns);
  pclk_edge();
  read_status(status);
  clk_edge(150);
  pclk_edge();
  wait_idle(status);
  if (status !== status_before)
    fail($sformatf("%s: STATUS %h after an idle core reset, was %h", what, status, status_before));
  check_held_stats(what);
endtask

// rst_n at its minimum length from delta ns after the START write's access edge
task automatic sweep_core_start(int first, int last, int step, bit also_apb);
  logic        error;
  logic [31:0] status;
  logic [31:0] status_before;
  automatic int points = 0;
  automatic int lost = 0;
  int           lead;
  string        who;
  load_case(small_case);
  if (also_apb)
    who = "both resets";
  else
    who = "rst_n";
  for (int delta = first; delta <= last; delta += step) begin
    configure_case();
    read_status(status_before);
    release_pulse_cycle = 1;
    lead = 0;
    while (20.5 - APB_HOLD_NS + 10 * lead + delta < 0.5)
      lead++;
    fork
      begin
        #(20.5 - APB_HOLD_NS + 10 * lead + delta);
        fork
          core_reset(reset_ns);
          if (also_apb)
            apb_reset(reset_ns);
        join
      end
    join_none
    if (lead > 0)
      pclk_edge(lead);
    start_case(error);
    if (also_apb) begin
      if (delta >= 0 && (error || apb_aborted))
        fail($sformatf("both resets %0d ns after the START write: write not completed", delta));
    end else if (delta >= 0 && error) begin
      fail($sformatf("rst_n %0d ns after the START write: START refused", delta));
    end
    if (error || apb_aborted)
      lost++;
    #(reset_ns + 25.0);
    clk_edge(150);
    pclk_edge();
    wait_idle(status);
    if (also_apb) begin
      if (status !== 32'h0)
        fail($sformatf("both resets at %0d ns from the START write: STATUS %h, expected 0", delta, status));
    end else if (!error && status !== (1 << ABORTED)) begin
      fail($sformatf("rst_n at %0d ns from an accepted START: STATUS %h, expected ABORTED", delta, status));
    end else if (error && status !== status_before) begin
      fail($sformatf("rst_n at %0d ns from a refused START: STATUS %h, was %h", delta, status, status_before));
    end
    points++;
    if (points % 4 == 0)
      run_loaded_case();
  end
  run_loaded_case();
  checked($sformatf("R7, S3: %s at minimum length in each cycle of a START handshake, %0d points, %0d writes refused or cut, no START after release",
                 who, points, lost));
endtask

// rst_n at its minimum length in cycle L+delta, L being the lst_last beat's
task automatic sweep_core_done(int first, int last, int step, bit also_apb);
  logic        error;
  logic [31:0] status;
  automatic int points = 0;
  automatic int done_count = 0;
  string        who;
  load_case(small_case);
  if (also_apb)
    who = "both resets";
  else
    who = "rst_n";
  for (int delta = first; delta <= last; delta += step) begin
    configure_case();
    start_case(error);
    if (error)
      fail("START refused");
    while (!stream_started)
      @(posedge clk);
    wait_cycle(last_cycle_absolute() + delta);
    release_pulse_cycle = 1;
    fork
      core_reset(reset_ns);
      if (also_apb)
        apb_reset(reset_ns);
    join
    clk_edge(150);
    pclk_edge();
    wait_idle(status);
    if (delta <= 0 && list_got_last)
      fail($sformatf("reset in cycle %s: the lst_last beat was taken", from_last(delta)));
    if (delta >= 1 && !list_got_last)
      fail($sformatf("reset in cycle %s: the lst_last beat was lost", from_last(delta)));
    if (also_apb) begin
      if (status !== 32'h0)
        fail($sformatf("both resets in cycle %s: STATUS %h, expected 0", from_last(delta), status));
    end else if (delta <= 0 && status !== (1 << ABORTED)) begin
      fail($sformatf("rst_n in cycle %s: STATUS %h, expected ABORTED", from_last(delta), status));
    end else if (status !== (1 << ABORTED) && status !== (1 << DONE)) begin
      fail($sformatf("rst_n in cycle %s: STATUS %h, expected DONE or ABORTED alone", from_last(delta), status));
    end else if (delta >= 50 && status !== (1 << DONE)) begin
      fail($sformatf("rst_n in cycle %s: STATUS %h, expected DONE", from_last(delta), status));
    end else if (status === (1 << ABORTED) && done_count > 0) begin
      fail($sformatf("rst_n in cycle %s: DONE lost after an earlier reset point kept it", from_last(delta)));
    end
    if (!also_apb && status === (1 << DONE)) begin
      check_stats(status);
      done_count++;
    end
    points++;
  end
  run_loaded_case();
  checked($sformatf("R7: %s at minimum length in each cycle of a done handshake, %0d points, %0d reported DONE",
                 who, points, done_count));
endtask

// One crd_return pulse in clk cycle pulse_cycle after rst_n rises, then a
// build of the small case on CREDITS_HELD credits. The receiver holds back
// every credit until cycle hold of the build, so the list sends exactly the
// credits that the design counted before the stall ends.
localparam int CREDITS_HELD = 4;

task automatic credit_after_release(int pulse_cycle);
  logic [31:0] status;
  logic        error;
  bit          started;
  bit          counted;
  int          hold;
  int          expected;
  load_case(small_case);
  if (list_count < CREDITS_HELD + 2)
    fail($sformatf("case %s: %0d list beats, too few to show one credit", case_name, list_count));
  while (pulse_due.size() > 0 || extra_pulses > 0)
    @(posedge clk);
  pclk_edge();
  #0.5;

  // Cycle 0 ends at the first clk edge with rst_n high, so its pulse is
  // chosen at the clk sample before rst_n rises.
  release_pulse_seen = -2;
  rst_n = 1'b0;
  if (pulse_cycle == 0) begin
    #(reset_ns - 1.0);
    pulse_before_release = 1'b1;
    #1.0;
  end else begin
    release_pulse_cycle = pulse_cycle;
    #(reset_ns);
  end
  rst_n = 1'b1;
  pclk_edge();
  wait_idle(status);
  if (release_pulse_seen != pulse_cycle)
    fail($sformatf("crd_return meant for cycle %0d after rst_n rose fell in cycle %0d", pulse_cycle,
                   release_pulse_seen));
  configure(case_cfg[0], case_cfg[1], case_cfg[2], case_cfg[3]);
  reg_write(CREDITS, CREDITS_HELD, 1'b0);
  hold = int'(case_list[list_count - 1][287:264]) + 200;
  case_cfg[4] = CREDITS_HELD;
  case_cfg[5] = 1;
  case_cfg[6] = 0;
  case_cfg[7] = hold;
  check_cycles = 1'b0;
  start_case(error);
  if (error)
    fail("START refused");
  wait_started(200, started);
  if (!started)
    fail($sformatf("crd_return in cycle %0d after rst_n rose: no load", pulse_cycle));
  wait_cycle(cycle0 + hold - 1);
  counted = pulse_cycle >= CREDIT_FIRST_CYCLE;
  expected = CREDITS_HELD + counted;
  if (list_index != expected)
    fail($sformatf("crd_return in cycle %0d after rst_n rose: %0d list beats on %0d programmed credits, expected %0d",
                   pulse_cycle, list_index, CREDITS_HELD, expected));
  wait_case(status);
  check_stats(status);
  checked($sformatf("crd_return in cycle %0d after rst_n rose %s, %0d list beats on %0d credits before their return",
                    pulse_cycle, counted ? "counted" : "dropped", expected, CREDITS_HELD));
endtask

task automatic test_reset_core();
  run_case(mid_case);
  keep_stats();
  core_reset_idle("rst_n idle after an odd START count");
  core_reset_in_build(1'b0, "R9: rst_n mid-load after an even START count");
  run_case(mid_case);
  keep_stats();
  checked("full case after the mid-load reset checked exactly, with a credit returned in the first clk cycle after release");
  core_reset_in_build(1'b1, "R9: rst_n mid-list after an even START count");
  core_reset_in_build(1'b0, "R9: rst_n mid-load after an odd START count");
  run_case(mid_case);
  keep_stats();
  core_reset_in_build(1'b1, "R9: rst_n mid-list after an odd START count");
  run_case(mid_case);
  keep_stats();
  checked("full case after the mid-list reset checked exactly");
  core_reset_idle("rst_n idle after an even START count");
  checked("S3: no START after rst_n alone for either toggle polarity");
  sweep_core_start(-40, 10, 1, 1'b0);
  sweep_core_done(-3, 44, 1, 1'b0);
  sweep_core_done(60, 60, 1, 1'b0);
  for (int pulse_cycle = 0; pulse_cycle <= 3; pulse_cycle++)
    credit_after_release(pulse_cycle);
  run_case(small_case);
endtask

// APB RESET ALONE

// presetn at its minimum length in a running build of the loaded case, which
// must finish and report as usual because it ends after presetn does.
task automatic apb_reset_in_build(bit in_list, string what);
  logic        error;
  logic [31:0] status;
  logic [31:0] data;
  configure_case();
  start_case(error);
  if (error)
    fail("START refused");
  if (in_list)
    wait_list(list_count / 4);
  else
    wait_beats(beat_count / 2);
  wait_beat_cycle(in_list, what);
  presetn = 1'b0;
  pclk_edge();

  // a read driven into the reset gets no pready
  apb_psel = 1'b1;
  apb_paddr = ID;
  pclk_edge();
  apb_penable = 1'b1;
  pclk_edge(2);
  apb_psel = 1'b0;
  apb_penable = 1'b0;
  #(reset_ns + 3.0);
  presetn = 1'b1;

  // access in the first pclk cycle after release
  pclk_edge();
  reg_check(GRID, 32'h0, what);
  read_status(status);
  if (!status[BUSY])
    fail($sformatf("%s: BUSY clear after presetn while the build runs", what));
  check_reset_values(what, 2);
  wait_case(status);
  check_stats(status);
  checked($sformatf("%s: registers reset, apb_pready low in the reset, the build finished and reported DONE", what));
endtask

task automatic apb_reset_idle(string what);
  logic [31:0] status;
  #0.5;
  apb_reset(reset_ns);
  pclk_edge();
  reg_write(GRID, 32'h155, 1'b0);
  reg_check(GRID, 32'h155, {what, ", write in the first pclk cycle after release"});
  reg_write(GRID, 32'h0, 1'b0);
  clk_edge(100);
  pclk_edge();
  check_reset_values(what, 0);
  if (credits_loaded) begin
    reg_write(CREDITS, 32'd5, 1'b1);
    reg_check(CREDITS, 32'd16, {what, ", CREDITS locked through presetn"});
  end
endtask

// presetn at its minimum length from delta ns after the START write's access edge
task automatic sweep_apb_start(int first, int last, int step);
  logic        error;
  logic [31:0] status;
  bit          started;
  automatic int points = 0;
  automatic int fired = 0;
  load_case(small_case);
  for (int delta = first; delta <= last; delta += step) begin
    configure_case();
    fork
      begin
        #(20.5 - APB_HOLD_NS + delta);
        apb_reset(reset_ns);
      end
    join_none
    start_case(error);
    if (delta < 0 && !apb_aborted)
      fail($sformatf("presetn %0d ns before the START write's access edge: write completed", -delta));
    if (delta >= 0 && (apb_aborted || error))
      fail($sformatf("presetn %0d ns after the START write: write not completed", delta));
    if (!presetn)
      @(posedge presetn);
    pclk_edge();
    reg_check(GRID, 32'h0, "first access after presetn");
    wait_started(200, started);
    if (started) begin
      fired++;
      wait_case(status);
      check_stats(status);
    end else begin
      if (delta >= 0)
        note($sformatf("presetn %0d.5 ns after the START write's access edge: START not taken", delta));
      disarm();
      clk_edge(100);
      pclk_edge();
      wait_idle(status);
      if (status !== 32'h0)
        fail($sformatf("presetn at %0d ns from the START write: STATUS %h, expected 0", delta, status));
    end
    points++;
  end
  run_loaded_case();
  checked($sformatf("R7: presetn at its minimum length in each cycle of a START handshake, %0d points, %0d STARTs taken, none repeated",
                 points, fired));
endtask

// presetn at its minimum length in cycle L+delta of a build
task automatic sweep_apb_done(int first, int last, int step);
  logic        error;
  logic [31:0] status;
  automatic int points = 0;
  load_case(small_case);
  for (int delta = first; delta <= last; delta += step) begin
    configure_case();
    start_case(error);
    if (error)
      fail("START refused");
    while (!stream_started)
      @(posedge clk);
    wait_cycle(last_cycle_absolute() + delta);
    apb_reset(reset_ns);
    pclk_edge();
    read_status(status);
    if (status !== 32'h0)
      fail($sformatf("presetn in cycle %s: STATUS %h in the first access after release", from_last(delta), status));
    wait_case(status);
    if (status !== 32'h0)
      fail($sformatf("presetn in cycle %s: STATUS %h, expected 0", from_last(delta), status));
    if (!list_got_last || list_index != list_count)
      fail($sformatf("presetn in cycle %s: list incomplete", from_last(delta)));
    clk_edge(60);
    pclk_edge();
    check_reset_values($sformatf("presetn in cycle %s", from_last(delta)), 0);
    points++;
  end
  run_loaded_case();
  checked($sformatf("R7: presetn at its minimum length in each cycle of a done handshake, %0d points, no DONE after release",
                 points));
endtask

// An APB access with its setup cycle in cycle setup_cycle after presetn
// rises. Its first access cycle ends at edge setup_cycle + 1, and it waits
// until apb_pready rises at APB_READY_EDGE. RLIST and BOX_XY are written
// beforehand with other values than their reset values, to show the reset.
task automatic apb_access_after_release(int setup_cycle, bit write);
  logic [31:0] data;
  logic        error;
  int          ready_edge;
  string       what;
  string       access;
  string       outcome;
  ready_edge = (setup_cycle + 1 > APB_READY_EDGE) ? setup_cycle + 1 : APB_READY_EDGE;
  access = "BOX_XY read";
  outcome = "reset value read";
  if (write) begin
    access = "RLIST write";
    outcome = "write kept";
  end
  what = $sformatf("%s with its setup cycle in cycle %0d after presetn rose", access, setup_cycle);
  reg_write(RLIST, 32'h0000_0A50, 1'b0);
  reg_write(BOX_XY, 32'h1357_9BDF, 1'b0);
  #0.5;
  apb_reset(reset_ns);
  if (setup_cycle > 0)
    pclk_edge(setup_cycle);
  if (write) begin
    reg_write(RLIST, 32'h0000_1230 + setup_cycle, 1'b0);
  end else begin
    reg_read(BOX_XY, data, error);
    if (data !== 32'hFFFF_FFFF || error !== 1'b0)
      fail($sformatf("%s: reads %h pslverr %b, expected the reset value FFFFFFFF", what, data, error));
  end
  if (apb_aborted || apb_ready_edge != ready_edge)
    fail($sformatf("%s: completed at edge %0d with %0d wait states, expected edge %0d", what, apb_ready_edge,
                   apb_waits, ready_edge));
  reg_check(RLIST, write ? 32'h0000_1230 + setup_cycle : 32'h0, what);
  reg_check(BOX_XY, 32'hFFFF_FFFF, what);
  checked($sformatf("%s: apb_pready at edge %0d, wait states %0d, no pslverr, %s", what, ready_edge,
                    ready_edge - setup_cycle - 1, outcome));
endtask

// An access driven through the whole of presetn and held in its access phase
// as presetn rises. It must wait until edge APB_READY_EDGE and then complete
// normally.
task automatic apb_access_through_reset(bit write);
  logic        error;
  int          edge_seen;
  string       what;
  string       outcome;
  what = "BOX_XY read held through presetn";
  outcome = "reset value read";
  if (write) begin
    what = "RLIST write held through presetn";
    outcome = "write kept";
  end
  reg_write(RLIST, 32'h0000_0A50, 1'b0);
  reg_write(BOX_XY, 32'h1357_9BDF, 1'b0);
  #0.5;
  presetn = 1'b0;
  pclk_edge();
  apb_psel = 1'b1;
  apb_pwrite = write;
  apb_paddr = write ? RLIST : BOX_XY;
  apb_pwdata = write ? 32'h0000_0C3C : 32'h0;
  pclk_edge();
  apb_penable = 1'b1;
  #(reset_ns);
  presetn = 1'b1;
  edge_seen = -1;
  for (int i = 0; i < APB_WAIT_LIMIT && edge_seen < 0; i++) begin
    @(pclk_sample);
    if (apb_pready === 1'b1) begin
      edge_seen = pclk_after_presetn();
      error = apb_pslverr;
      if (!write && apb_prdata !== 32'hFFFF_FFFF)
        fail($sformatf("%s: reads %h, expected the reset value FFFFFFFF", what, apb_prdata));
    end
  end
  pclk_edge();
  apb_psel = 1'b0;
  apb_penable = 1'b0;
  apb_pwrite = 1'b0;
  if (edge_seen != APB_READY_EDGE || error !== 1'b0)
    fail($sformatf("%s: apb_pready at edge %0d pslverr %b, expected edge %0d", what, edge_seen, error,
                   APB_READY_EDGE));
  reg_check(RLIST, write ? 32'h0000_0C3C : 32'h0, what);
  reg_check(BOX_XY, 32'hFFFF_FFFF, what);
  checked($sformatf("%s: apb_pready at edge %0d, no pslverr, %s", what, APB_READY_EDGE, outcome));
endtask

task automatic test_reset_apb();
  load_case(long_case);
  apb_reset_in_build(1'b1, "R9: presetn mid-list after an odd START count");
  apb_reset_idle("presetn idle after an odd done count");
  run_case(mid_case);
  apb_reset_idle("presetn idle after an odd START count");
  apb_reset_idle("presetn idle after an even START count");
  load_case(long_case);
  apb_reset_in_build(1'b0, "R9: presetn mid-load");
  checked("no START or done event from presetn alone; CREDITS read 16 and stayed locked after the count was loaded");
  sweep_apb_start(-19, 12, 1);
  sweep_apb_done(-3, 44, 1);
  for (int setup_cycle = 0; setup_cycle <= 3; setup_cycle++) begin
    apb_access_after_release(setup_cycle, 1'b1);
    apb_access_after_release(setup_cycle, 1'b0);
  end
  apb_access_through_reset(1'b1);
  apb_access_through_reset(1'b0);
endtask

// BOTH RESETS

task automatic both_resets_in_build(bit in_list, string what);
  logic        error;
  logic [31:0] status;
  load_case(mid_case);
  configure_case();
  start_case(error);
  if (error)
    fail("START refused");
  if (in_list)
    wait_list(list_count / 2);
  else
    wait_beats(beat_count / 2);
  wait_beat_cycle(in_list, what);
  fork
    core_reset(reset_ns);
    apb_reset(reset_ns);
  join
  pclk_edge();
  read_status(status);
  if (status[BUSY] || status[DONE] || status[ABORTED] || status[LOAD_ERROR])
    fail($sformatf("%s: STATUS %h in the first access after release", what, status));
  clk_edge(150);
  pclk_edge();
  check_reset_values(what, 0);
  run_case(mid_case);
  checked($sformatf("%s: registers reset, no START after release, full case checked again", what));
endtask

task automatic test_reset_both();
  run_case(mid_case);
  both_resets_in_build(1'b0, "both resets mid-load");
  both_resets_in_build(1'b1, "both resets mid-list");
  sweep_core_start(-40, 10, 3, 1'b1);
  sweep_core_done(-3, 39, 3, 1'b1);
endtask

// IDLE

// Clocks run with the sustained case configured and no START, so the block
// stays idle with ld_tready and lst_valid low. In a power window the idle
// lasts until the window has ended the run.
task automatic test_idle();
  logic [31:0] status;
  int          length;
  stream_quiet = 1'b1;
  load_case(workload_case);
  configure_case();
  idle_configured = 1'b1;
  length = 3000;
  if (power_from_ns > 0.0)
    length += int'(power_from_ns / period_ns) + power_cycles;
  clk_edge(length);
  pclk_edge();
  read_status(status);
  if (status !== 32'h0)
    fail($sformatf("STATUS %h after %0d idle cycles", status, length));
  checked($sformatf("idle: sustained case configured, no START, %0d cycles with no transfer and STATUS 0", length));
endtask
