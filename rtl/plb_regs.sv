// APB register file and the pclk side of the crossings.
module plb_regs (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        start_toggle,
  output logic [4:0]  held_grid_x,
  output logic [4:0]  held_grid_y,
  output logic [2:0]  held_periodic,
  output logic [8:0]  held_columns,
  output logic [15:0] held_box_x,
  output logic [15:0] held_box_y,
  output logic [15:0] held_box_z,
  output logic [31:0] held_rlist_squared,
  output logic [9:0]  held_credits,
  input  logic        core_rst_n,
  input  logic        done_toggle,
  input  logic        build_busy,
  input  logic        credits_loaded,
  input  logic [4:0]  held_error_cause,
  input  logic [19:0] held_pairs,
  input  logic [19:0] held_entries,
  input  logic [19:0] held_empty,
  input  logic [19:0] held_visits,
  input  logic [19:0] held_issue_span,
  input  logic [19:0] held_build_cycles
);

  // ADDRESS MAP
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_ERROR_CAUSE = 12'h00C;
  localparam logic [11:0] ADDRESS_GRID = 12'h010;
  localparam logic [11:0] ADDRESS_BOX_XY = 12'h014;
  localparam logic [11:0] ADDRESS_BOX_Z = 12'h018;
  localparam logic [11:0] ADDRESS_RLIST = 12'h01C;
  localparam logic [11:0] ADDRESS_CREDITS = 12'h020;
  localparam logic [11:0] ADDRESS_STAT_PAIRS = 12'h024;
  localparam logic [11:0] ADDRESS_STAT_ENTRIES = 12'h028;
  localparam logic [11:0] ADDRESS_STAT_EMPTY = 12'h02C;
  localparam logic [11:0] ADDRESS_STAT_VISITS = 12'h030;
  localparam logic [11:0] ADDRESS_STAT_ISSUE_SPAN = 12'h034;
  localparam logic [11:0] ADDRESS_STAT_BUILD_CYCLES = 12'h038;

  localparam logic [31:0] BLOCK_ID = 32'h504C_4201;

  // CROSSINGS FROM CLK
  logic done_toggle_sync;
  logic busy_sync;
  logic credits_loaded_sync;
  logic core_rst_n_sync;

  plb_sync u_done_sync (
    .clk (pclk),
    .d   (done_toggle),
    .q   (done_toggle_sync)
  );

  plb_sync u_busy_sync (
    .clk (pclk),
    .d   (build_busy),
    .q   (busy_sync)
  );

  plb_sync u_credits_sync (
    .clk (pclk),
    .d   (credits_loaded),
    .q   (credits_loaded_sync)
  );

  plb_sync u_core_reset_sync (
    .clk (pclk),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  logic core_reset;
  assign core_reset = !core_rst_n_sync;

  // DONE DETECTOR
  // The done toggle takes one stage more than the core reset level, so a reset
  // level that resolves a cycle late still masks the toggle that the reset
  // cleared. The busy level takes the same stage, and BUSY also covers a toggle
  // still in the synchronizer, so BUSY never falls before DONE rises. These
  // flops follow their synchronizer through either reset instead of resetting,
  // so no reset ever fires an event.
  logic done_toggle_late;
  logic done_seen;
  logic busy_late;

  always_ff @(posedge pclk) begin
    done_toggle_late <= done_toggle_sync;
    done_seen <= done_toggle_late;
    busy_late <= busy_sync;
  end

  logic done_event;
  logic done_arriving;
  assign done_event = !core_reset && (done_toggle_late != done_seen);
  assign done_arriving = !core_reset && (done_toggle_sync != done_seen);

  // CONFIGURATION REGISTERS
  logic [10:0] grid;
  logic [15:0] box_x;
  logic [15:0] box_y;
  logic [15:0] box_z;
  logic [15:0] rlist;
  logic [9:0]  credits;

  // STATUS AND RESULTS
  logic        start_pending;
  logic        done;
  logic        load_error;
  logic        aborted;
  logic [4:0]  error_cause;
  logic [19:0] stat_pairs;
  logic [19:0] stat_entries;
  logic [19:0] stat_empty;
  logic [19:0] stat_visits;
  logic [19:0] stat_issue_span;
  logic [19:0] stat_build_cycles;

  logic running;
  logic busy;
  assign running = start_pending || busy_late || done_arriving;
  assign busy = running && !core_reset;

  logic [31:0] status;
  assign status = {27'd0, core_reset, aborted, load_error, done, busy};

  // START RANGE CHECK
  logic [4:0]  grid_x;
  logic [4:0]  grid_y;
  logic [20:0] reach_x;
  logic [20:0] reach_y;
  logic        range_ok;

  assign grid_x = {1'b0, grid[3:0]} + 5'd1;
  assign grid_y = {1'b0, grid[7:4]} + 5'd1;
  assign reach_x = rlist * grid_x;
  assign reach_y = rlist * grid_y;
  assign range_ok = (reach_x <= {5'd0, box_x}) && (reach_y <= {5'd0, box_y}) && (rlist <= box_z);

  // READ DATA
  logic        mapped;
  logic        read_only;
  logic [31:0] read_value;

  always_comb begin
    mapped = 1'b1;
    read_only = 1'b1;
    read_value = 32'd0;
    case (paddr)
      ADDRESS_ID: read_value = BLOCK_ID;
      ADDRESS_CTRL: read_only = 1'b0;
      ADDRESS_STATUS: read_value = status;
      ADDRESS_ERROR_CAUSE: read_value = {27'd0, error_cause};
      ADDRESS_GRID: begin
        read_only = 1'b0;
        read_value = {21'd0, grid};
      end
      ADDRESS_BOX_XY: begin
        read_only = 1'b0;
        read_value = {box_y, box_x};
      end
      ADDRESS_BOX_Z: begin
        read_only = 1'b0;
        read_value = {16'd0, box_z};
      end
      ADDRESS_RLIST: begin
        read_only = 1'b0;
        read_value = {16'd0, rlist};
      end
      ADDRESS_CREDITS: begin
        read_only = 1'b0;
        read_value = {22'd0, credits};
      end
      ADDRESS_STAT_PAIRS: read_value = {12'd0, stat_pairs};
      ADDRESS_STAT_ENTRIES: read_value = {12'd0, stat_entries};
      ADDRESS_STAT_EMPTY: read_value = {12'd0, stat_empty};
      ADDRESS_STAT_VISITS: read_value = {12'd0, stat_visits};
      ADDRESS_STAT_ISSUE_SPAN: read_value = {12'd0, stat_issue_span};
      ADDRESS_STAT_BUILD_CYCLES: read_value = {12'd0, stat_build_cycles};
      default: mapped = 1'b0;
    endcase
  end

  // WRITE CHECKS
  logic start_request;
  logic configuration_write;
  logic write_refused;

  assign start_request = (paddr == ADDRESS_CTRL) && pwdata[0];
  assign configuration_write = !read_only && (paddr != ADDRESS_CTRL);

  always_comb begin
    write_refused = 1'b0;
    if (!mapped || read_only) begin
      write_refused = 1'b1;
    end else if (start_request) begin
      write_refused = running || core_reset || !range_ok;
    end else if (configuration_write) begin
      write_refused = running || core_reset;
      if ((paddr == ADDRESS_CREDITS) && credits_loaded_sync) begin
        write_refused = 1'b1;
      end
      if ((paddr == ADDRESS_CREDITS) && pwdata[9:0] == 10'd0) begin
        write_refused = 1'b1;
      end
    end
  end

  // APB RESPONSE
  // The file leaves reset one or two cycles after presetn rises, so pready is
  // masked with the synchronized reset and an access in that window waits. A
  // waiting access is answered again in each access cycle, which completes it
  // in the first cycle out of reset. These registers have no reset, and an
  // idle bus clears them at the first edge.
  logic response_ready;
  logic respond;
  logic write_ok;
  assign respond = psel && (!penable || !pready);

  always_ff @(posedge pclk) begin
    response_ready <= respond;
    pslverr <= respond && (pwrite ? write_refused : !mapped);
    prdata <= (respond && !pwrite) ? read_value : 32'd0;
    write_ok <= respond && pwrite && !write_refused;
  end

  assign pready = response_ready && presetn;

  logic write_commit;
  logic start_accept;
  assign write_commit = psel && penable && write_ok;
  assign start_accept = write_commit && start_request;

  // CONFIGURATION WRITES
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      grid <= 11'd0;
      box_x <= 16'hFFFF;
      box_y <= 16'hFFFF;
      box_z <= 16'hFFFF;
      rlist <= 16'd0;
      credits <= 10'd16;
    end else if (write_commit) begin
      case (paddr)
        ADDRESS_GRID: grid <= pwdata[10:0];
        ADDRESS_BOX_XY: begin
          box_x <= pwdata[15:0];
          box_y <= pwdata[31:16];
        end
        ADDRESS_BOX_Z: box_z <= pwdata[15:0];
        ADDRESS_RLIST: rlist <= pwdata[15:0];
        ADDRESS_CREDITS: credits <= pwdata[9:0];
        default: ;
      endcase
    end
  end

  // START AND STATUS
  // An accepted START wins over a core reset seen in its access cycle, so the
  // lost START still shows as ABORTED in the next cycle.
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      start_toggle <= 1'b0;
      start_pending <= 1'b0;
      done <= 1'b0;
      load_error <= 1'b0;
      aborted <= 1'b0;
    end else if (start_accept) begin
      start_toggle <= !start_toggle;
      start_pending <= 1'b1;
      done <= 1'b0;
      load_error <= 1'b0;
      aborted <= 1'b0;
    end else begin
      if (core_reset || done_event) begin
        start_pending <= 1'b0;
      end
      if (core_reset && running) begin
        aborted <= 1'b1;
      end
      if (done_event) begin
        done <= 1'b1;
        load_error <= held_error_cause != 5'd0;
      end
    end
  end

  // RESULTS OF THE LAST BUILD
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      error_cause <= 5'd0;
      stat_pairs <= 20'd0;
      stat_entries <= 20'd0;
      stat_empty <= 20'd0;
      stat_visits <= 20'd0;
      stat_issue_span <= 20'd0;
      stat_build_cycles <= 20'd0;
    end else if (done_event) begin
      error_cause <= held_error_cause;
      stat_pairs <= held_pairs;
      stat_entries <= held_entries;
      stat_empty <= held_empty;
      stat_visits <= held_visits;
      stat_issue_span <= held_issue_span;
      stat_build_cycles <= held_build_cycles;
    end
  end

  // DERIVED CONFIGURATION
  // Registered so that every word crossing to clk leaves a flop. The START
  // toggle moves at least two cycles after a RLIST or GRID write, by which time
  // these words have settled.
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      held_grid_x <= 5'd1;
      held_grid_y <= 5'd1;
      held_columns <= 9'd1;
      held_rlist_squared <= 32'd0;
    end else begin
      held_grid_x <= grid_x;
      held_grid_y <= grid_y;
      held_columns <= grid_x * grid_y;
      held_rlist_squared <= rlist * rlist;
    end
  end

  assign held_periodic = grid[10:8];
  assign held_box_x = box_x;
  assign held_box_y = box_y;
  assign held_box_z = box_z;
  assign held_credits = credits;

endmodule
