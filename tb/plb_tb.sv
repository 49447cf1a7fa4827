// Self-checking top-level testbench of the pair-list builder.
`timescale 1ns/1ps

module plb_tb;

  import plb_pkg::LANE_TESTERS;

  // CASE NAMES
  // Every case that a run reads is named here, from the generator's output in tests/cases.
  string workload_case;
  string lane_cases[$];     // after the workload, for the lane's own mutant runs
  string review_cases[$];
  string random_cases[$];
  string exclusion_cases[$];
  string periodic_cases[$];
  string starve_cases[$];
  string long_cases[$];
  string error_cases[$];
  string small_case;        // short list, used around resets
  string busy_case;         // long load and a stalled list, used while BUSY
  string mid_case;          // load and list long enough to reset in either
  string long_case;         // list long enough to outlast a run of APB reads

  task automatic name_cases();
    workload_case = "sustained";
    lane_cases = '{"padded_exclusions", "cutoff_bits"};
    review_cases = '{"shared_words", "dense", "dense_periodic", "last_column"};
    random_cases = '{"random_small", "random_periodic", "random_open", "random_wide", "idle_gaps"};
    exclusion_cases = '{"exclusions"};
    periodic_cases = '{"wrap_1x1", "wrap_2x1", "wrap_3x3", "boundary_3", "boundary_5", "full_range"};
    starve_cases = '{"starvation", "close_wait"};
    long_cases = '{"list_4096", "empty_domain", "empty_masks"};
    error_cases = '{"error_column_atoms", "error_clusters", "error_columns_more", "error_columns_fewer",
                    "error_exclusion_cluster", "error_exclusion_entry", "error_format_slot", "error_format_prefix",
                    "error_format_short", "error_format_atom_after_tag", "error_format_open_column",
                    "error_format_record"};
    small_case = "random_small";
    busy_case = "starvation";
    mid_case = "wrap_3x3";
    long_case = "list_4096";
  endtask

  // REGISTER MAP
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ERROR_CAUSE = 12'h00C;
  localparam logic [11:0] GRID = 12'h010;
  localparam logic [11:0] BOX_XY = 12'h014;
  localparam logic [11:0] BOX_Z = 12'h018;
  localparam logic [11:0] RLIST = 12'h01C;
  localparam logic [11:0] CREDITS = 12'h020;
  localparam logic [11:0] STAT_PAIRS = 12'h024;
  localparam logic [11:0] STAT_ENTRIES = 12'h028;
  localparam logic [11:0] STAT_EMPTY = 12'h02C;
  localparam logic [11:0] STAT_VISITS = 12'h030;
  localparam logic [11:0] STAT_ISSUE_SPAN = 12'h034;
  localparam logic [11:0] STAT_BUILD_CYCLES = 12'h038;

  localparam logic [31:0] BLOCK_ID = 32'h504C_4201;

  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int LOAD_ERROR = 2;
  localparam int ABORTED = 3;
  localparam int CORE_RESET = 4;

  localparam int PASS_CYCLES = (16 + LANE_TESTERS - 1) / LANE_TESTERS;

  // PORTS
  logic         clk;
  logic         pclk;
  logic         rst_n;
  logic         presetn;
  logic [255:0] ld_tdata;
  logic [31:0]  ld_tkeep;
  logic [1:0]   ld_tuser;
  logic         ld_tlast;
  logic         ld_tvalid;
  logic         ld_tready;
  logic         lst_valid;
  logic [255:0] lst_data;
  logic [3:0]   lst_keep;
  logic         lst_last;
  logic         crd_return;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  plb_top dut (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .ld_tdata    (ld_tdata),
    .ld_tkeep    (ld_tkeep),
    .ld_tuser    (ld_tuser),
    .ld_tlast    (ld_tlast),
    .ld_tvalid   (ld_tvalid),
    .ld_tready   (ld_tready),
    .lst_valid   (lst_valid),
    .lst_data    (lst_data),
    .lst_keep    (lst_keep),
    .lst_last    (lst_last),
    .crd_return  (crd_return),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ERRORS
  int errors;
  int presetn_falls;
  logic [31:0] held_stats [0:5];   // statistics of the last build that ended
  string test_name;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("%0.3f ns: ERROR %s", $realtime, message);
    else if (errors == 41)
      $display("%0.3f ns: further errors not printed", $realtime);
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  // A finding's line, with the outcome of the checks since the previous one
  int checked_errors;

  function automatic void checked(string message);
    note({message, (errors == checked_errors) ? ": as specified" : ": MISMATCH, see the errors above"});
    checked_errors = errors;
  endfunction

  // CLOCKS
  // Outputs are sampled 10 ps ahead of each rising edge and inputs change a
  // hold time after it, so no check depends on the order in which the
  // simulator runs the processes that one edge wakes.
  localparam real SAMPLE_NS = 0.01;
  localparam real APB_HOLD_NS = 1.0;

  real  period_ns;
  real  reset_ns;          // minimum length of either reset
  real  watchdog_ns;
  event clk_sample;
  event pclk_sample;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    #(period_ns / 2.0);
    forever begin
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0 - SAMPLE_NS);
      -> clk_sample;
      #(SAMPLE_NS);
    end
  end

  // The pclk edges sit 0.2 ns off the clk edges at the default period, so no
  // edge of one clock meets an edge of the other in a zero-delay netlist run.
  initial begin
    pclk = 1'b0;
    #2.3;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #(5.0 - SAMPLE_NS);
      -> pclk_sample;
      #(SAMPLE_NS);
    end
  end

  initial begin
    watchdog_ns = 1.0e6;
    #1.0;
    while ($realtime < watchdog_ns)
      #1000.0;
    $display("BENCH FAIL watchdog at %0.0f ns in test %s", $realtime, test_name);
    $finish;
  end

  // CASE DATA
  localparam int MAX_BEATS = 4096;
  localparam int MAX_LIST = 8192;

  string        case_folder;
  string        case_name;
  logic [31:0]  case_cfg [0:7];
  logic [319:0] case_beats [0:MAX_BEATS-1];
  logic [31:0]  case_accept [0:MAX_BEATS-1];
  logic [287:0] case_list [0:MAX_LIST-1];
  logic [31:0]  case_stats [0:7];
  int           beat_count;
  int           list_count;
  bit           check_cycles;    // compare acceptance and list cycles with the case

  // Empty domain of the given column count, made by the bench. Only its list
  // contents and status are checked, because the model gives no cycles for it.
  task automatic make_empty_domain(int columns, logic [31:0] grid, logic [31:0] box_xy, logic [31:0] box_z,
                                   logic [31:0] rlist);
    case_name = $sformatf("empty domain of %0d columns", columns);
    case_cfg[0] = grid;
    case_cfg[1] = box_xy;
    case_cfg[2] = box_z;
    case_cfg[3] = rlist;
    case_cfg[4] = 16;
    case_cfg[5] = 1;
    case_cfg[6] = 0;
    case_cfg[7] = 0;
    for (int i = 0; i < columns; i++) begin
      case_beats[i] = '0;
      case_beats[i][290] = 1'b1;
      case_beats[i][289] = (i == columns - 1);
      case_accept[i] = '1;
    end
    case_beats[columns] = '1;
    beat_count = columns;
    case_list[0] = '0;
    case_list[0][260] = 1'b1;
    case_list[1] = '1;
    list_count = 1;
    case_stats[0] = 32'h2;
    case_stats[1] = 0;
    case_stats[2] = 0;
    case_stats[3] = 0;
    case_stats[4] = 0;
    case_stats[5] = '1;
    case_stats[6] = '1;
    case_stats[7] = 1;
    check_cycles = 1'b0;
  endtask

  // CLK SIDE STATE
  localparam int CREDIT_FIRST_CYCLE = 2;   // crd_return in an earlier cycle after rst_n rises is dropped

  int  cyc;                 // clk edges since time 0
  bit  checking;            // the power-up reset has acted
  bit  rst_n_last;          // rst_n at the previous clk edge

  bit  stream_armed;        // an accepted START that has not ended its load
  bit  stream_started;      // ld_tready has been seen high in this load
  bit  stream_offering;     // ld_tvalid is high this cycle
  bit  stream_done;         // the domain's last beat was accepted
  int  cycle0;
  int  beat_index;
  int  offer_at;

  int  list_index;
  bit  list_got_last;
  int  list_first_error;
  int  list_differ;         // list beats that differ from the case
  int  accept_differ;       // load beats accepted in another cycle
  int  last_list_cycle;

  int  credit_delay;
  int  stall_start;
  int  stall_length;
  int  pulse_due[$];        // cycles of crd_return pulses owed by the receiver
  int  pulse_sent[$];       // pulses the design cannot spend yet
  int  last_pulse;
  int  credits_usable;      // credits the design may spend in this cycle
  int  credits_total;       // the design's counter once every pulse has landed
  bit  credits_loaded;
  int  credits_program;     // CREDITS register as the bench wrote it
  int  extra_pulses;
  int  release_cycle;        // clk cycle after rst_n rose in which the coming crd_return falls
  int  release_pulse_cycle;  // one crd_return pulse in this cycle after rst_n rises, 0 for none
  bit  pulse_before_release; // one crd_return pulse in the coming cycle, with rst_n still low
  bit  pulse_in_reset;       // that pulse has been driven
  int  release_pulse_seen;   // release cycle of the last such pulse, -1 while rst_n was low
  int  loads_started;

  // Stream and list checkers for the loaded case, armed once its START
  // write has been accepted
  task automatic arm_case();
    stream_armed = 1'b1;
    stream_started = 1'b0;
    stream_offering = 1'b0;
    stream_done = 1'b0;
    beat_index = 0;
    offer_at = -1;
    list_index = 0;
    list_got_last = 1'b0;
    list_first_error = -1;
    list_differ = 0;
    accept_differ = 0;
    last_list_cycle = -1;
    credit_delay = case_cfg[5];
    stall_start = case_cfg[6];
    stall_length = case_cfg[7];
  endtask

  task automatic disarm();
    stream_armed = 1'b0;
    stream_offering = 1'b0;
  endtask

  logic [319:0] next_beat;
  logic         next_valid;
  logic         next_pulse;

  task automatic drive_beat(int index);
    next_beat = case_beats[index];
    next_valid = 1'b1;
  endtask

  // Idle cycles carry changing data and flags, which the stream allows while
  // ld_tvalid is low, so a unit that takes data without the handshake
  // corrupts the list. The idle test holds them still instead, as a source
  // with nothing to send would.
  logic [63:0] idle_word;
  bit          stream_quiet;

  task automatic drive_idle();
    if (!stream_quiet) begin
      for (int part = 0; part < 5; part++) begin
        idle_word ^= idle_word << 13;
        idle_word ^= idle_word >> 7;
        idle_word ^= idle_word << 17;
        next_beat[64 * part +: 64] = idle_word;
      end
    end
    next_valid = 1'b0;
  endtask

  always @(posedge clk) begin
    #(period_ns / 10.0);
    ld_tdata = next_beat[255:0];
    ld_tkeep = next_beat[287:256];
    ld_tuser = next_beat[289:288];
    ld_tlast = next_beat[290];
    ld_tvalid = next_valid;
    crd_return = next_pulse;
  end

  function automatic int beat_idle(int index);
    return int'(case_beats[index][303:296]);
  endfunction

  // CLK SIDE
  always @(clk_sample) begin
    automatic logic         tready = ld_tready;
    automatic logic         tvalid = ld_tvalid;
    automatic logic         valid = lst_valid;
    automatic logic [255:0] data = lst_data;
    automatic logic [3:0]   keep = lst_keep;
    automatic logic         last = lst_last;
    automatic logic         reset_now = rst_n;
    automatic int           relative;
    automatic bit           pulse;
    automatic bit           ignored = 1'b0;

    // The crd_return chosen at this sample falls in the cycle that ends at the
    // next edge but one, so the first sample with rst_n high chooses cycle 1.
    if (reset_now)
      release_cycle = rst_n_last ? release_cycle + 1 : 1;
    else
      release_cycle = 0;
    if (pulse_in_reset) begin
      pulse_in_reset = 1'b0;
      release_pulse_seen = (reset_now && !rst_n_last) ? 0 : -1;
    end

    // R9: no transfer at the edge where rst_n asserts
    if (checking && !reset_now && (tready || valid))
      fail($sformatf("ld_tready %b lst_valid %b at a clk edge with rst_n low", tready, valid));

    if (checking && reset_now && !valid && (data != '0 || keep != '0 || last))
      fail("lst_* not 0 while lst_valid is low");

    if (checking && tready && !stream_armed)
      fail("ld_tready high outside a load");

    // receiver and credit counter in reset
    if (!reset_now) begin
      pulse_due.delete();
      pulse_sent.delete();
      credits_usable = 0;
      credits_total = 0;
      credits_loaded = 1'b0;
      extra_pulses = 0;
      if (stream_armed || stream_offering)
        disarm();
    end

    // load stream
    if (reset_now && stream_armed) begin
      if (!stream_started && tready) begin
        stream_started = 1'b1;
        cycle0 = cyc;
        loads_started++;
        if (!credits_loaded) begin
          credits_usable += credits_program;
          credits_total += credits_program;
          credits_loaded = 1'b1;
        end
        if (!stream_offering)
          offer_at = cycle0 + beat_idle(0);
      end
      if (stream_started && stream_offering && tvalid && tready) begin
        relative = cyc - cycle0;
        if (check_cycles && relative != int'(case_accept[beat_index])) begin
          accept_differ++;
          if (accept_differ == 1)
            fail($sformatf("case %s beat %0d accepted in cycle %0d, expected %0d", case_name, beat_index, relative,
                           case_accept[beat_index]));
        end
        stream_offering = 1'b0;
        beat_index++;
        if (beat_index == beat_count) begin
          stream_done = 1'b1;
          stream_armed = 1'b0;
        end else begin
          offer_at = cyc + 1 + beat_idle(beat_index);
        end
      end
    end

    if (reset_now && stream_armed && !stream_offering) begin
      if ((!stream_started && beat_index == 0 && beat_idle(0) == 0) || (stream_started && offer_at == cyc + 1)) begin
        drive_beat(beat_index);
        stream_offering = 1'b1;
      end
    end
    if (!stream_offering)
      drive_idle();

    // list port
    if (reset_now && valid) begin
      relative = cyc - cycle0;
      while (pulse_sent.size() > 0 && pulse_sent[0] <= cyc - 4) begin
        void'(pulse_sent.pop_front());
        credits_usable++;
      end
      if (credits_usable <= 0)
        fail($sformatf("list beat in cycle %0d without a credit", relative));
      credits_usable--;
      credits_total--;
      if (list_index >= list_count || !stream_started) begin
        fail($sformatf("case %s: unexpected list beat %0d in cycle %0d (keep %b last %b)", case_name, list_index,
                       relative, keep, last));
      end else begin
        automatic logic [287:0] expect_beat = case_list[list_index];
        if (data != expect_beat[255:0] || keep != expect_beat[259:256] || last != expect_beat[260] ||
            (check_cycles && relative != int'(expect_beat[287:264]))) begin
          list_differ++;
          if (list_first_error < 0) begin
            list_first_error = list_index;
            fail($sformatf("case %s list beat %0d: cycle %0d keep %b last %b data %h, expected cycle %0d keep %b last %b data %h",
                           case_name, list_index, relative, keep, last, data, expect_beat[287:264], expect_beat[259:256],
                           expect_beat[260], expect_beat[255:0]));
          end
        end
      end
      list_index++;
      last_list_cycle = relative;
      if (last)
        list_got_last = 1'b1;

      // credit return of the receiver
      begin
        automatic int due = relative + credit_delay;
        if (relative >= stall_start && due < stall_start + stall_length)
          due = stall_start + stall_length;
        due = due + cycle0;
        if (due <= last_pulse)
          due = last_pulse + 1;
        pulse_due.push_back(due);
        last_pulse = due;
      end
    end

    // crd_return for the next cycle
    pulse = 1'b0;
    if (reset_now && pulse_due.size() > 0 && pulse_due[0] == cyc + 1) begin
      void'(pulse_due.pop_front());
      pulse = 1'b1;
    end else if (reset_now && extra_pulses > 0 && (pulse_due.size() == 0 || pulse_due[0] > cyc + 2)) begin
      extra_pulses--;
      pulse = 1'b1;
    end else if (reset_now && release_pulse_cycle == release_cycle) begin
      release_pulse_cycle = 0;
      release_pulse_seen = release_cycle;
      pulse = 1'b1;
      ignored = release_cycle < CREDIT_FIRST_CYCLE;
    end else if (!reset_now && pulse_before_release) begin
      pulse_before_release = 1'b0;
      pulse_in_reset = 1'b1;
      pulse = 1'b1;
      ignored = 1'b1;
    end
    if (pulse && !ignored) begin
      pulse_sent.push_back(cyc + 1);
      credits_total++;
      if (last_pulse < cyc + 1)
        last_pulse = cyc + 1;
    end
    next_pulse = pulse;

    rst_n_last = reset_now;
    cyc++;
  end

  // R9: ready and valid fall as their reset asserts
  always @(negedge rst_n) begin
    #0.001;
    if (checking && (ld_tready || lst_valid))
      fail("ld_tready or lst_valid did not fall with rst_n");
  end

  // RELEASE EDGES
  // Edge 0 is the first rising edge of a reset's clock with the reset high,
  // and cycle n ends at edge n.
  localparam int APB_READY_EDGE = 2;    // the register file leaves reset in cycle 2
  localparam int APB_WAIT_LIMIT = 8;

  int pclk_edges;
  int presetn_rise_edge;

  always @(posedge pclk)
    pclk_edges++;

  always @(posedge presetn)
    presetn_rise_edge = pclk_edges;

  // number of the coming pclk edge after the last presetn rise
  function automatic int pclk_after_presetn();
    return pclk_edges - presetn_rise_edge;
  endfunction

  always @(negedge presetn) begin
    presetn_falls++;
    credits_program = 16;
    #0.001;
    if (checking && apb_pready)
      fail("apb_pready did not fall with presetn");
  end

  always @(pclk_sample) begin
    if (checking && !presetn && apb_pready)
      fail("apb_pready high at a pclk edge with presetn low");
    if (checking && presetn && pclk_after_presetn() < APB_READY_EDGE && apb_pready)
      fail($sformatf("apb_pready high at edge %0d after presetn rose, expected low before edge %0d",
                     pclk_after_presetn(), APB_READY_EDGE));
  end

  // APB MASTER
  // One process drives the bus, and the tasks below hand it one access at a
  // time. The simulator copies a task into every call site, so the long
  // bodies live in one process each. Every task starts and ends one hold
  // time after a pclk rising edge.
  localparam int APB_READ = 0;
  localparam int APB_WRITE = 1;
  localparam int APB_CHECK = 2;
  localparam int ANY_ERROR = 2;

  int          apb_kind;
  logic [11:0] apb_address;
  logic [31:0] apb_value;          // write data, or the expected read data
  int          apb_expect_error;   // 0, 1 or ANY_ERROR
  string       apb_what;
  logic [31:0] apb_read_data;
  logic        apb_error;
  bit          apb_aborted;        // presetn cut the access short
  int          apb_waits;          // wait states of the last access
  int          apb_ready_edge;     // edge after presetn at which it completed
  event        apb_go;
  event        apb_finished;

  initial begin
    automatic int falls;
    forever begin
      @(apb_go);
      falls = presetn_falls;
      apb_aborted = 1'b0;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = (apb_kind == APB_WRITE);
      apb_paddr = apb_address;
      apb_pwdata = (apb_kind == APB_WRITE) ? apb_value : 32'h0;
      @(posedge pclk);
      #(APB_HOLD_NS);
      if (presetn_falls == falls && presetn)
        apb_penable = 1'b1;
      else
        apb_psel = 1'b0;

      // access cycles, with wait states only before APB_READY_EDGE
      apb_waits = 0;
      forever begin
        @(pclk_sample);
        apb_ready_edge = pclk_after_presetn();
        if (presetn_falls != falls || !presetn) begin
          apb_aborted = 1'b1;
          apb_read_data = 32'h0;
          apb_error = 1'b1;
          break;
        end
        if (apb_pready !== (apb_ready_edge >= APB_READY_EDGE))
          fail($sformatf("apb_pready %b at edge %0d after presetn rose in an access to %h, expected %b", apb_pready,
                         apb_ready_edge, apb_address, apb_ready_edge >= APB_READY_EDGE));
        if (apb_pready === 1'b1) begin
          apb_read_data = apb_prdata;
          apb_error = apb_pslverr;
          break;
        end
        if (apb_waits == APB_WAIT_LIMIT) begin
          fail($sformatf("no apb_pready after %0d wait states at %h", apb_waits, apb_address));
          apb_read_data = 32'hX;
          apb_error = 1'b1;
          break;
        end
        apb_waits++;
      end
      @(posedge pclk);
      if (presetn_falls != falls)
        apb_aborted = 1'b1;
      #(APB_HOLD_NS);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;

      // outcome
      if (!apb_aborted && apb_kind == APB_WRITE) begin
        if (apb_expect_error != ANY_ERROR && apb_error !== apb_expect_error[0])
          fail($sformatf("write %h to %h: pslverr %b, expected %0d", apb_value, apb_address, apb_error,
                         apb_expect_error));
        if (!apb_error && apb_address == CREDITS)
          credits_program = apb_value[9:0];
      end
      if (!apb_aborted && apb_kind == APB_CHECK) begin
        if (apb_error !== 1'b0)
          fail($sformatf("%s: read of %h gave pslverr", apb_what, apb_address));
        if (apb_read_data !== apb_value)
          fail($sformatf("%s: register %h reads %h, expected %h", apb_what, apb_address, apb_read_data, apb_value));
      end
      -> apb_finished;
    end
  end

  task automatic apb_call(int kind, logic [11:0] address, logic [31:0] value, int expect_error, string what);
    apb_kind = kind;
    apb_address = address;
    apb_value = value;
    apb_expect_error = expect_error;
    apb_what = what;
    -> apb_go;
    @(apb_finished);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, int expect_error);
    apb_call(APB_WRITE, address, data, expect_error, "");
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, output logic error);
    apb_call(APB_READ, address, 32'h0, 0, "");
    data = apb_read_data;
    error = apb_error;
  endtask

  task automatic reg_check(logic [11:0] address, logic [31:0] expected, string what);
    apb_call(APB_CHECK, address, expected, 0, what);
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_call(APB_READ, STATUS, 32'h0, 0, "");
    status = apb_read_data;
    if (!apb_aborted && apb_error !== 1'b0)
      fail("STATUS read gave pslverr");
  endtask

  task automatic pclk_edge(int count = 1);
    repeat (count) @(posedge pclk);
    #(APB_HOLD_NS);
  endtask

  task automatic clk_edge(int count = 1);
    repeat (count) @(posedge clk);
  endtask

  // RESETS
  task automatic core_reset(real length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(real length);
    presetn = 1'b0;
    #(length);
    presetn = 1'b1;
  endtask

  // CASE STEPS
  // Served by one process, like the APB master, and called through the
  // tasks after it.
  localparam int STEP_LOAD = 0;
  localparam int STEP_CONFIGURE = 1;
  localparam int STEP_WAIT = 2;
  localparam int STEP_STATS = 3;
  localparam int STEP_RUN = 4;
  localparam int STEP_IDLE = 5;
  localparam int STEP_RESET_VALUES = 6;

  int          step_kind;
  string       step_text;
  int          step_number;
  logic [31:0] step_word;
  event        step_go;
  event        step_finished;
  int          builds;

  initial begin
    logic [31:0] data;
    logic        error;
    logic [11:0] address [1:6];
    string       base;
    int          deadline;
    forever begin
      @(step_go);

      // case files
      if (step_kind == STEP_LOAD) begin
        base = {case_folder, "/", step_text};
        case_name = step_text;
        for (int i = 0; i < 8; i++) begin
          case_cfg[i] = '1;
          case_stats[i] = '1;
        end
        for (int i = 0; i < MAX_BEATS; i++) begin
          case_beats[i] = '1;
          case_accept[i] = '1;
        end
        for (int i = 0; i < MAX_LIST; i++)
          case_list[i] = '1;
        $readmemh({base, ".cfg.hex"}, case_cfg);
        $readmemh({base, ".beats.hex"}, case_beats);
        $readmemh({base, ".accept.hex"}, case_accept);
        $readmemh({base, ".list.hex"}, case_list);
        $readmemh({base, ".stats.hex"}, case_stats);
        beat_count = 0;
        while (beat_count < MAX_BEATS && case_beats[beat_count][319:304] == 16'h0)
          beat_count++;
        list_count = 0;
        while (list_count < MAX_LIST && case_list[list_count][263:261] == 3'b000)
          list_count++;
        if (case_cfg[7] === '1 || case_stats[7] === '1)
          fail($sformatf("case %s: cfg or stats file short", step_text));
        if (beat_count == 0 || beat_count == MAX_BEATS)
          fail($sformatf("case %s: %0d beats read", step_text, beat_count));
        if (beat_count > 0 && (case_accept[beat_count - 1] === '1 || case_accept[beat_count] !== '1))
          fail($sformatf("case %s: accept file does not match %0d beats", step_text, beat_count));
        if (list_count != case_stats[7])
          fail($sformatf("case %s: %0d list lines against %0d beats in the stats", step_text, list_count,
                         case_stats[7]));
        if (case_cfg[5] == 0)
          fail($sformatf("case %s: credit delay 0", step_text));
        check_cycles = 1'b1;
        note($sformatf("case %s: %0d beats, %0d list beats, GRID %h BOX_XY %h BOX_Z %h RLIST %0d CREDITS %0d delay %0d stall %0d+%0d",
                       step_text, beat_count, list_count, case_cfg[0], case_cfg[1], case_cfg[2], case_cfg[3],
                       case_cfg[4], case_cfg[5], case_cfg[6], case_cfg[7]));
      end

      // Registers for the loaded case. A core reset comes first when the
      // credit counter holds another count, because CREDITS is refused
      // after a START.
      if (step_kind == STEP_CONFIGURE || step_kind == STEP_RUN) begin
        while (pulse_due.size() > 0 || extra_pulses > 0)
          @(posedge clk);
        clk_edge(4);
        pclk_edge();
        if (credits_loaded && credits_total != int'(case_cfg[4])) begin
          note($sformatf("core reset to load %0d credits in place of %0d", case_cfg[4], credits_total));
          #0.5;
          core_reset(reset_ns);
          pclk_edge();
          for (int i = 0; i < 200; i++) begin
            read_status(data);
            if (!data[BUSY] && !data[CORE_RESET])
              break;
          end
        end
        reg_write(GRID, case_cfg[0], 0);
        reg_write(BOX_XY, case_cfg[1], 0);
        reg_write(BOX_Z, case_cfg[2], 0);
        reg_write(RLIST, case_cfg[3], 0);
        if (!credits_loaded)
          reg_write(CREDITS, case_cfg[4] - credits_total, 0);
      end

      if (step_kind == STEP_RUN) begin
        stream_started = 1'b0;
        apb_call(APB_WRITE, CTRL, 32'h1, 0, "");
        if (apb_error || apb_aborted) begin
          fail($sformatf("case %s: START refused", case_name));
          step_kind = -1;
        end else begin
          arm_case();
          builds++;
          step_number = 200000;
        end
      end

      // Wait for the case to end on the ports, then for BUSY to clear.
      if (step_kind == STEP_WAIT || (step_kind == STEP_RUN && stream_armed)) begin
        deadline = cyc + step_number;
        while (cyc < deadline && !(stream_done && list_index >= list_count && (list_count == 0 || list_got_last)))
          @(posedge clk);
        if (cyc >= deadline)
          fail($sformatf("case %s: %0d of %0d beats accepted and %0d of %0d list beats after %0d cycles", case_name,
                         beat_index, beat_count, list_index, list_count, step_number));
        pclk_edge();
        step_number = 200;
        step_kind = (step_kind == STEP_RUN) ? STEP_RUN : STEP_IDLE;
      end

      // STATUS until BUSY and CORE_RESET clear
      if (step_kind == STEP_IDLE || step_kind == STEP_RUN) begin
        for (int i = 0; i < step_number; i++) begin
          read_status(step_word);
          if (!step_word[BUSY] && !step_word[CORE_RESET])
            break;
        end
        if (step_word[BUSY] || step_word[CORE_RESET])
          fail($sformatf("STATUS still %h after %0d reads", step_word, step_number));
      end

      // STATUS and the statistics against the case. START is cycle -1, and
      // a refused load ends at least three cycles after its last beat.
      if (step_kind == STEP_STATS || step_kind == STEP_RUN) begin
        address = '{ERROR_CAUSE, STAT_PAIRS, STAT_ENTRIES, STAT_EMPTY, STAT_VISITS, STAT_ISSUE_SPAN};
        if (step_word !== case_stats[0])
          fail($sformatf("case %s: STATUS %h, expected %h", case_name, step_word, case_stats[0]));
        for (int i = 1; i < 7; i++) begin
          reg_read(address[i], data, error);
          if (case_stats[i] !== '1 && (data !== case_stats[i] || error))
            fail($sformatf("case %s: register %h reads %h, expected %h", case_name, address[i], data,
                           case_stats[i]));
        end
        if (list_index != list_count)
          fail($sformatf("case %s: %0d list beats, expected %0d", case_name, list_index, list_count));
        if (list_count > 0 && check_cycles) begin
          reg_read(STAT_BUILD_CYCLES, data, error);
          if (data !== last_list_cycle + 2)
            fail($sformatf("case %s: STAT_BUILD_CYCLES %0d, expected %0d", case_name, data, last_list_cycle + 2));
        end else if (list_count == 0 && check_cycles) begin
          reg_read(STAT_BUILD_CYCLES, data, error);
          if (data < case_accept[beat_count - 1] + 5)
            fail($sformatf("case %s: STAT_BUILD_CYCLES %0d, the last beat was accepted in cycle %0d", case_name,
                           data, case_accept[beat_count - 1]));
        end
      end

      if (step_kind == STEP_RUN) begin
        if (list_differ > 0 || accept_differ > 0)
          note($sformatf("case %s: %0d of %0d list beats differ, first at beat %0d; %0d of %0d load beats in another cycle",
                         case_name, list_differ, list_count, list_first_error, accept_differ, beat_count));
        else
          note($sformatf("case %s: list and load as the case", case_name));
      end

      // register contents after presetn; step_number 0 or 1 is the
      // expected BUSY, 2 either
      if (step_kind == STEP_RESET_VALUES) begin
        reg_check(ID, BLOCK_ID, step_text);
        reg_check(CTRL, 32'h0, step_text);
        read_status(data);
        if (data[31:1] != 0 || (step_number < 2 && data[BUSY] != step_number[0]))
          fail($sformatf("%s: STATUS %h after presetn", step_text, data));
        reg_check(ERROR_CAUSE, 32'h0, step_text);
        reg_check(GRID, 32'h0, step_text);
        reg_check(BOX_XY, 32'hFFFF_FFFF, step_text);
        reg_check(BOX_Z, 32'h0000_FFFF, step_text);
        reg_check(RLIST, 32'h0, step_text);
        reg_check(CREDITS, 32'd16, step_text);
        for (logic [11:0] stat = STAT_PAIRS; stat <= STAT_BUILD_CYCLES; stat += 4)
          reg_check(stat, 32'h0, step_text);
      end

      -> step_finished;
    end
  end

  task automatic step(int kind, string text = "", int number = 0);
    step_kind = kind;
    step_text = text;
    step_number = number;
    -> step_go;
    @(step_finished);
  endtask

  task automatic load_case(string name);
    step(STEP_LOAD, name);
  endtask

  task automatic configure_case();
    step(STEP_CONFIGURE);
  endtask

  task automatic run_loaded_case();
    step(STEP_RUN);
  endtask

  task automatic run_case(string name);
    step(STEP_LOAD, name);
    step(STEP_RUN);
  endtask

  task automatic wait_case(output logic [31:0] status, input int limit = 200000);
    step(STEP_WAIT, "", limit);
    status = step_word;
  endtask

  task automatic wait_idle(output logic [31:0] status, input int reads = 200);
    step(STEP_IDLE, "", reads);
    status = step_word;
  endtask

  task automatic check_stats(logic [31:0] status);
    step_word = status;
    step(STEP_STATS);
  endtask

  task automatic check_reset_values(string what, int busy);
    step(STEP_RESET_VALUES, what, busy);
  endtask

  task automatic start_case(output logic error);
    stream_started = 1'b0;
    apb_call(APB_WRITE, CTRL, 32'h1, ANY_ERROR, "");
    error = apb_error;
    if (!apb_aborted && !error && rst_n) begin
      arm_case();
      builds++;
    end
  endtask

  // POWER WINDOW
  // With +power_from_ns the run ends power_cycles clk cycles after that time.
  // The window is defined for the idle and workload tests only. The activity
  // dump over it comes from a module bound in by the power check, because the
  // bench itself writes no file.
  real   power_from_ns;
  int    power_cycles;
  bit    idle_configured;     // the idle test has written its configuration

  initial begin
    int  first_cycle;
    bit  start_ok;
    power_from_ns = 0.0;
    power_cycles = 2000;
    idle_configured = 1'b0;
    if ($value$plusargs("power_from_ns=%f", power_from_ns)) begin
      void'($value$plusargs("power_cycles=%d", power_cycles));
      #(power_from_ns);
      first_cycle = cyc - cycle0;
      if (test_name == "idle")
        start_ok = idle_configured && builds == 0;
      else if (test_name == "workload")
        start_ok = builds == 1 && stream_done && !list_got_last;
      else
        start_ok = 1'b0;
      if (!start_ok)
        fail($sformatf("power window: test %s is not in its window at %0.1f ns (builds %0d, cycle %0d of the build)",
                       test_name, power_from_ns, builds, first_cycle));
      #(power_cycles * period_ns);
      if (test_name == "idle" && builds != 0)
        fail("power window: a build started in the idle window");
      if (test_name == "workload" && (builds != 1 || list_got_last))
        fail("power window: the workload's list ended inside the window");
      if (test_name == "workload")
        note($sformatf("power window: test %s, %0.1f to %0.1f ns, %0d clk cycles, cycles %0d to %0d of the build",
                       test_name, power_from_ns, $realtime, power_cycles, first_cycle, cyc - cycle0));
      else
        note($sformatf("power window: test %s, %0.1f to %0.1f ns, %0d clk cycles, no build", test_name, power_from_ns,
                       $realtime, power_cycles));
      if (errors == 0)
        $display("POWER WINDOW PASS");
      else
        $display("POWER WINDOW FAIL %0d errors", errors);
      $finish;
    end
  end

  `include "plb_tb_tests.svh"

  // MAIN
  initial begin
    logic [31:0] data;
    logic        error;

    errors = 0;
    checked_errors = 0;
    checking = 1'b0;
    cyc = 0;
    rst_n_last = 1'b0;
    stream_armed = 1'b0;
    stream_started = 1'b0;
    stream_offering = 1'b0;
    stream_done = 1'b0;
    cycle0 = 0;
    beat_index = 0;
    offer_at = -1;
    list_index = 0;
    list_got_last = 1'b0;
    list_first_error = -1;
    list_differ = 0;
    accept_differ = 0;
    last_list_cycle = -1;
    credit_delay = 1;
    stall_start = 0;
    stall_length = 0;
    last_pulse = 0;
    credits_usable = 0;
    credits_total = 0;
    credits_loaded = 1'b0;
    credits_program = 16;
    extra_pulses = 0;
    release_cycle = 0;
    release_pulse_cycle = 0;
    pulse_before_release = 1'b0;
    pulse_in_reset = 1'b0;
    release_pulse_seen = -1;
    loads_started = 0;
    next_beat = '0;
    next_valid = 1'b0;
    next_pulse = 1'b0;
    idle_word = 64'h9E37_79B9_7F4A_7C15;
    stream_quiet = 1'b0;
    presetn_falls = 0;
    pclk_edges = 0;
    presetn_rise_edge = 0;
    apb_aborted = 1'b0;
    builds = 0;
    beat_count = 0;
    list_count = 0;
    check_cycles = 1'b0;
    case_name = "none";
    for (int i = 0; i < 6; i++)
      held_stats[i] = '1;

    rst_n = 1'b0;
    presetn = 1'b0;
    ld_tdata = '0;
    ld_tkeep = '0;
    ld_tuser = '0;
    ld_tlast = 1'b0;
    ld_tvalid = 1'b0;
    crd_return = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    name_cases();
    #0.001;
    reset_ns = (40.0 * period_ns > 40.0) ? 40.0 * period_ns : 40.0;
    note($sformatf("test %s, clk period %0.3f ns, TESTERS %0d", test_name, period_ns, LANE_TESTERS));

    // R8: power-up from random contents, both resets at their minimum length
    #(reset_ns);
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;

    // access in the first pclk cycle after presetn ends
    pclk_edge();
    reg_read(ID, data, error);
    if (data !== BLOCK_ID || error !== 1'b0)
      fail($sformatf("ID reads %h pslverr %b in the first access after power-up", data, error));
    wait_idle(data, 10);
    if (data !== 32'h0)
      fail($sformatf("STATUS %h after power-up", data));
    checked("R8: power-up from the start contents with both resets at their minimum length, ID served in the first access");

    case (test_name)
      "workload":    test_workload();
      "review":      test_list_cases(review_cases, "review");
      "random":      test_list_cases(random_cases, "random");
      "exclusions":  test_list_cases(exclusion_cases, "exclusions");
      "periodic":    test_list_cases(periodic_cases, "periodic");
      "starve":      test_starve();
      "long":        test_list_cases(long_cases, "long");
      "errors":      test_errors();
      "apb":         test_apb();
      "reset_core":  test_reset_core();
      "reset_apb":   test_reset_apb();
      "reset_both":  test_reset_both();
      "idle":        test_idle();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    clk_edge(20);
    if (stream_armed && stream_started)
      fail("a load is still running at the end");
    note($sformatf("%0d builds, %0d loads seen, %0d cycles", builds, loads_started, cyc));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
