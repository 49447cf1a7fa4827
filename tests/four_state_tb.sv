// Four-state run of the top from an unknown start through both resets, a register access and a short build.
`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_NS = 1.0;
  localparam real PCLK_NS = 10.0;
  localparam real RESET_NS = 40.0;           // minimum length of either reset
  localparam real UNKNOWN_NS = 7.3;          // inputs unknown before the resets assert
  localparam real SAMPLE_NS = 0.01;
  localparam int  IDLE_CYCLES = 100;
  localparam int  BUILD_CYCLES = 2000;       // limit for the load and list of the case

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] GRID = 12'h010;
  localparam logic [11:0] BOX_XY = 12'h014;
  localparam logic [11:0] BOX_Z = 12'h018;
  localparam logic [11:0] RLIST = 12'h01C;
  localparam logic [11:0] CREDITS = 12'h020;
  localparam logic [31:0] BLOCK_ID = 32'h504C_4201;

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

  // CLOCKS
  // The pclk edges sit 0.3 ns off the clk edges, so that no edge of one
  // clock meets an edge of the other in a zero-delay netlist.
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_NS / 2.0);
      clk = 1'b1;
      #(CLK_NS / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #2.3;
    forever begin
      pclk = 1'b1;
      #(PCLK_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_NS / 2.0);
    end
  end

  // CHECKS
  // Every clk cycle after both resets end, just ahead of the rising edge.
  bit          checking;
  int          cycles_checked;
  int          unknown_cycles;
  int          errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("%0.3f ns: ERROR %s", $realtime, message);
  endfunction

  // A spare flop in a netlist never leaves X, since its clock is tied low, but
  // its output is open and reaches none of these outputs.
  always @(posedge clk) begin
    #(CLK_NS - SAMPLE_NS);
    if (checking) begin
      cycles_checked++;
      if ($isunknown({ld_tready, lst_valid, lst_keep, lst_last, apb_pready, apb_pslverr})) begin
        unknown_cycles++;
        fail($sformatf("unknown control output: ld_tready %b lst_valid %b lst_keep %b lst_last %b apb_pready %b apb_pslverr %b",
                       ld_tready, lst_valid, lst_keep, lst_last, apb_pready, apb_pslverr));
      end
    end
  end

  // CASE
  // A tiny periodic domain from the generated cases, one column of a few clusters.
  string        case_base;
  logic [31:0]  case_cfg [0:7];
  logic [319:0] case_beats [0:63];
  logic [31:0]  case_stats [0:7];
  int           beat_count;

  task automatic read_case();
    string folder;
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases";
    case_base = {folder, "/wrap_1x1"};
    for (int i = 0; i < 64; i++)
      case_beats[i] = '1;
    $readmemh({case_base, ".cfg.hex"}, case_cfg);
    $readmemh({case_base, ".beats.hex"}, case_beats);
    $readmemh({case_base, ".stats.hex"}, case_stats);
    beat_count = 0;
    while (beat_count < 64 && case_beats[beat_count][319:304] == 16'h0)
      beat_count++;
    if (beat_count == 0 || $isunknown(case_cfg[4]) || $isunknown(case_stats[7]))
      $fatal(1, "case %s not read", case_base);
  endtask

  // APB
  // Inputs change 1 ns after a pclk edge. Read data and pslverr are taken at
  // the edge that ends the access cycle.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 'x;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    @(posedge pclk);
    if (apb_pready !== 1'b1)
      fail($sformatf("apb_pready %b in the access cycle at %h", apb_pready, address));
    read_data = apb_prdata;
    error = apb_pslverr;
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 'x;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    logic        error;
    apb_access(1'b1, address, data, ignored, error);
    if (error !== 1'b0)
      fail($sformatf("write %h to %h: pslverr %b", data, address, error));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0)
      fail($sformatf("read of %h: pslverr %b", address, error));
  endtask

  // LOAD STREAM AND CREDITS
  // Data is unknown whenever no beat is offered. Each list beat's credit is
  // returned in the next cycle.
  int list_beats;
  bit list_ended;

  task automatic stream_idle();
    ld_tvalid = 1'b0;
    ld_tdata = 'x;
    ld_tkeep = 'x;
    ld_tuser = 'x;
    ld_tlast = 'x;
  endtask

  task automatic send_beats();
    for (int i = 0; i < beat_count; i++) begin
      @(posedge clk);
      #(CLK_NS / 10.0);
      ld_tvalid = 1'b1;
      ld_tdata = case_beats[i][255:0];
      ld_tkeep = case_beats[i][287:256];
      ld_tuser = case_beats[i][289:288];
      ld_tlast = case_beats[i][290];
      do
        @(posedge clk);
      while (ld_tready !== 1'b1);
      #(CLK_NS / 10.0);
      stream_idle();
    end
  endtask

  always @(posedge clk) begin
    automatic logic beat = lst_valid === 1'b1;
    if (beat) begin
      list_beats++;
      if (lst_last === 1'b1)
        list_ended = 1'b1;
    end
    #(CLK_NS / 10.0);
    if (checking)
      crd_return = beat;
  end

  // RUN
  initial begin
    logic [31:0] data;

    // unknown start
    checking = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'bx;
    presetn = 1'bx;
    ld_tvalid = 1'bx;
    ld_tdata = 'x;
    ld_tkeep = 'x;
    ld_tuser = 'x;
    ld_tlast = 'x;
    crd_return = 1'bx;
    apb_psel = 1'bx;
    apb_penable = 1'bx;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    read_case();

    // both resets at their minimum length
    #(UNKNOWN_NS);
    rst_n = 1'b0;
    presetn = 1'b0;
    stream_idle();
    crd_return = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;
    $display("%0.3f ns: both resets released after %0.1f ns", $realtime, RESET_NS);

    // idle
    repeat (IDLE_CYCLES) @(posedge clk);

    // register access
    reg_read(ID, data);
    if (data !== BLOCK_ID)
      fail($sformatf("ID reads %h", data));
    reg_write(GRID, case_cfg[0]);
    reg_write(BOX_XY, case_cfg[1]);
    reg_write(BOX_Z, case_cfg[2]);
    reg_write(RLIST, case_cfg[3]);
    reg_write(CREDITS, case_cfg[4]);
    reg_read(GRID, data);
    if (data !== case_cfg[0])
      fail($sformatf("GRID reads %h after a write of %h", data, case_cfg[0]));

    // short build
    reg_write(CTRL, 32'h1);
    $display("%0.3f ns: START written, %0d beats to send", $realtime, beat_count);
    send_beats();
    for (int wait_cycles = 0; wait_cycles < BUILD_CYCLES && !list_ended; wait_cycles++)
      @(posedge clk);
    if (!list_ended)
      fail($sformatf("no lst_last within %0d cycles", BUILD_CYCLES));
    if (list_beats != case_stats[7])
      fail($sformatf("%0d list beats, the case has %0d", list_beats, case_stats[7]));
    repeat (40) @(posedge clk);
    reg_read(STATUS, data);
    if (data !== case_stats[0])
      fail($sformatf("STATUS reads %h after the build, the case gives %h", data, case_stats[0]));

    // idle
    repeat (IDLE_CYCLES) @(posedge clk);
    #(CLK_NS);
    if (list_beats != case_stats[7])
      fail($sformatf("%0d list beats by the end of the run, %0d after lst_last", list_beats, list_beats - case_stats[7]));

    $display("four-state: %0d clk cycles checked, %0d with an unknown control output, %0d list beats, %0d errors",
             cycles_checked, unknown_cycles, list_beats, errors);
    if (errors == 0 && cycles_checked > 0)
      $display("FOUR-STATE PASS");
    else
      $error("FOUR-STATE FAIL");
    $finish;
  end

endmodule
