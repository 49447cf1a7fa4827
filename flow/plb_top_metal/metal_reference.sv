// Next-state functions of the metal revision's register file, with every register as an input.
module metal_reference (
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        apb_reset_stage,
  input  logic        core_reset_sync,
  input  logic        done_sync,
  input  logic        credits_sync,
  input  logic        done_seen,
  input  logic        busy_late,
  input  logic        start_pending,
  input  logic        done,
  input  logic        load_error,
  input  logic        aborted,
  input  logic        dropped,
  input  logic        response_ready,
  input  logic        write_ok,
  input  logic        config_refused,
  input  logic [10:0] grid,
  input  logic [15:0] box_x,
  input  logic [15:0] box_y,
  input  logic [15:0] box_z,
  input  logic [15:0] rlist,
  input  logic [9:0]  credits,
  input  logic [4:0]  error_cause,
  input  logic [19:0] stat_pairs,
  input  logic [19:0] stat_entries,
  input  logic [19:0] stat_empty,
  input  logic [19:0] stat_visits,
  input  logic [19:0] stat_issue_span,
  input  logic [19:0] stat_build_cycles,
  output logic        response_ready_d,
  output logic        pslverr_d,
  output logic        write_ok_d,
  output logic [31:0] prdata_d,
  output logic        config_refused_d
);

  // RESETS
  logic apb_reset_n;
  logic core_reset;
  assign apb_reset_n = test_mode ? presetn : apb_reset_stage;
  assign core_reset = !core_reset_sync;

  // STATUS
  logic done_arriving;
  logic running;
  logic busy;
  logic [31:0] status;
  assign done_arriving = !core_reset && (done_sync != done_seen);
  assign running = start_pending || busy_late || done_arriving;
  assign busy = running && !core_reset;
  assign status = {25'd0, config_refused, dropped, core_reset, aborted, load_error, done, busy};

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
  assign range_ok = (reach_x <= {5'd0, box_x}) && (reach_y <= {5'd0, box_y}) && (!grid[10] || (rlist <= box_z));

  // READ DATA
  logic        mapped;
  logic        read_only;
  logic [31:0] read_value;
  always_comb begin
    mapped = 1'b1;
    read_only = 1'b1;
    read_value = 32'd0;
    case (apb_paddr)
      12'h000: read_value = 32'h504C_4203;
      12'h004: read_only = 1'b0;
      12'h008: begin
        read_only = 1'b0;
        read_value = status;
      end
      12'h00C: read_value = {27'd0, error_cause};
      12'h010: begin
        read_only = 1'b0;
        read_value = {21'd0, grid};
      end
      12'h014: begin
        read_only = 1'b0;
        read_value = {box_y, box_x};
      end
      12'h018: begin
        read_only = 1'b0;
        read_value = {16'd0, box_z};
      end
      12'h01C: begin
        read_only = 1'b0;
        read_value = {16'd0, rlist};
      end
      12'h020: begin
        read_only = 1'b0;
        read_value = {22'd0, credits};
      end
      12'h024: read_value = {12'd0, stat_pairs};
      12'h028: read_value = {12'd0, stat_entries};
      12'h02C: read_value = {12'd0, stat_empty};
      12'h030: read_value = {12'd0, stat_visits};
      12'h034: read_value = {12'd0, stat_issue_span};
      12'h038: read_value = {12'd0, stat_build_cycles};
      default: mapped = 1'b0;
    endcase
  end

  // WRITE CHECKS
  logic start_request;
  logic configuration_write;
  logic write_refused;
  assign start_request = (apb_paddr == 12'h004) && apb_pwdata[0];
  assign configuration_write = !read_only && (apb_paddr != 12'h004) && (apb_paddr != 12'h008);
  always_comb begin
    write_refused = 1'b0;
    if (!mapped || read_only) begin
      write_refused = 1'b1;
    end else if (start_request) begin
      write_refused = running || core_reset || !range_ok;
    end else if (configuration_write) begin
      write_refused = running || core_reset;
      if ((apb_paddr == 12'h020) && credits_sync) begin
        write_refused = 1'b1;
      end
      if ((apb_paddr == 12'h020) && apb_pwdata[9:0] == 10'd0) begin
        write_refused = 1'b1;
      end
    end
  end

  // APB RESPONSE
  logic respond;
  logic start_accept;
  assign respond = apb_psel && (!apb_penable || !(response_ready && apb_reset_n));
  assign response_ready_d = respond;
  assign pslverr_d = respond && (apb_pwrite ? write_refused : !mapped);
  assign prdata_d = (respond && !apb_pwrite) ? read_value : 32'd0;
  assign write_ok_d = respond && apb_pwrite && !write_refused;
  assign start_accept = apb_psel && apb_penable && write_ok && start_request;

  // CONFIG_REFUSED
  logic refused_by_range;
  assign refused_by_range = respond && apb_pwrite && start_request && !running && !core_reset && !range_ok;
  assign config_refused_d = apb_reset_n && !start_accept && (config_refused || refused_by_range);

endmodule
