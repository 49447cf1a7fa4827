// Writes the lane results into the ring in issue order and drains it a row per credit.
module plb_compactor
  import plb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [3:0]           res_valid,
  input  logic [3:0][15:0]     res_mask,
  input  logic [3:0]           res_any,
  input  logic [3:0]           tag_push,
  input  logic [3:0][22:0]     tag_data,
  input  logic                 crd_return,
  input  logic                 build_start,
  input  logic                 credits_load,
  input  logic [9:0]           cfg_credits,
  input  logic                 dispatcher_idle,
  output logic                 lst_valid_q,
  output logic [255:0]         lst_data,
  output logic [3:0]           lst_keep,
  output logic                 lst_last,
  output logic [1:0][2:0]      result_buffer_counts,
  output logic                 row_drained,
  output logic [2:0]           row_padding,
  output logic                 list_done,
  output logic [19:0]          entries,
  output logic [19:0]          empty_entries
);

  // CREDIT RETURN INPUT REGISTER
  // On the free clock, so that a pulse is counted while the unit is gated.
  logic crd_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crd_q <= 1'b0;
    end else begin
      crd_q <= crd_return;
    end
  end

  // UNIT CLOCK GATE
  logic gate_enable;
  logic gated_clock;

  plb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clock (gated_clock)
  );

  // LANE RESULT INPUT REGISTERS
  // kept_q marks the results that take ring slots; in this revision every
  // valid result does. It is a register of its own beside res_valid_q, kept
  // through synthesis, so that the ring write reads it alone and a revision
  // that keeps fewer results changes only its input.
  logic [3:0] res_valid_q;
  (* keep *) logic [3:0] kept_q;
  logic [3:0][15:0] res_mask_q;
  logic [3:0] res_any_q;

  always_ff @(posedge gated_clock) begin
    if (!rst_n) begin
      res_valid_q <= 4'd0;
      kept_q <= 4'd0;
    end else begin
      res_valid_q <= res_valid;
      kept_q <= res_valid;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_result
    always_ff @(posedge gated_clock) begin
      if (res_valid[l]) begin
        res_mask_q[l] <= res_mask[l];
        res_any_q[l] <= res_any[l];
      end
    end
  end

  // TAG QUEUE
  logic [3:0][22:0] tag_head;
  logic [5:0] tag_count;
  logic [2:0] tag_push_count;
  logic [2:0] result_count;

  assign tag_push_count = 3'(tag_push[0]) + 3'(tag_push[1]) + 3'(tag_push[2]) + 3'(tag_push[3]);

  plb_rank_queue #(.WIDTH(23), .DEPTH(TAG_DEPTH)) u_tag_queue (
    .clk        (gated_clock),
    .rst_n      (rst_n),
    .push_count (tag_push_count),
    .push_data  (tag_data),
    .pop_count  (result_count),
    .head_data  (tag_head),
    .count      (tag_count)
  );

  // PREFIX SUM
  // Results are ranked in the lanes' rotating order from the lane pointer,
  // which moves as the issue pointer did. Every result pops its tag and moves
  // the lane pointer (result_count); the kept results take ring slots
  // (kept_count). The two counts are built apart, so that the ring write
  // shares no logic with the tag queue and the lane pointer.
  logic [1:0] lane_pointer;
  logic [3:0] rank_kept;
  logic [3:0][2:0] rank_position;
  logic [3:0][1:0] lane_position;
  logic [2:0] kept_count;

  for (genvar r = 0; r < 4; r++) begin : g_rank
    assign rank_kept[r] = kept_q[lane_pointer + 2'(r)];
  end

  assign rank_position[0] = 3'd0;
  assign rank_position[1] = 3'(rank_kept[0]);
  assign rank_position[2] = 3'(rank_kept[0]) + 3'(rank_kept[1]);
  assign rank_position[3] = 3'(rank_kept[0]) + 3'(rank_kept[1]) + 3'(rank_kept[2]);
  assign kept_count = rank_position[3] + 3'(rank_kept[3]);
  assign result_count = 3'(res_valid_q[0]) + 3'(res_valid_q[1]) + 3'(res_valid_q[2]) + 3'(res_valid_q[3]);

  for (genvar l = 0; l < 4; l++) begin : g_lane_position
    assign lane_position[l] = rank_position[2'(l) - lane_pointer][1:0];
  end

  always_ff @(posedge gated_clock) begin
    if (!rst_n) begin
      lane_pointer <= 2'd0;
    end else begin
      lane_pointer <= lane_pointer + result_count[1:0];
    end
  end

  // I-BUFFER RESULT COUNTS
  logic [2:0] buffer_one_count;

  always_comb begin
    buffer_one_count = 3'd0;
    for (int n = 0; n < 4; n++) begin
      if (3'(n) < result_count && tag_head[n][22]) begin
        buffer_one_count = buffer_one_count + 3'd1;
      end
    end
  end

  assign result_buffer_counts[1] = buffer_one_count;
  assign result_buffer_counts[0] = result_count - buffer_one_count;

  // RING WRITE
  // Kept result n of the cycle takes slot write_pointer+n, in bank slot mod 4.
  // Its tag is the one of its rank, since every result pops a tag. A cycle's
  // results come from consecutive lanes from the lane pointer, so in this
  // revision the rank of kept result n is n. Each bank's tag index is a net of
  // its own, kept through synthesis, and so is the select behind it.
  logic [9:0] write_pointer;               // slot
  logic [7:0] read_row;
  logic [3:0][63:0] ring_read_data;
  logic drain;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [1:0] number;
    logic write_enable;
    logic [6:0] write_address;
    logic [15:0] mask;
    logic [1:0] rank;
    (* keep *) logic [1:0] tag_index;
    logic [63:0] write_data;

    assign number = 2'(b) - write_pointer[1:0];
    assign write_enable = 3'(number) < kept_count;
    assign write_address = write_pointer[8:2] + 7'(2'(b) < write_pointer[1:0]);

    always_comb begin
      mask = 16'd0;
      for (int l = 0; l < 4; l++) begin
        if (kept_q[l] && lane_position[l] == number) begin
          mask = mask | res_mask_q[l];
        end
      end
    end

    always_comb begin
      rank = 2'd0;
      for (int r = 0; r < 4; r++) begin
        if (rank_kept[r] && rank_position[r][1:0] == number) begin
          rank = 2'(r);
        end
      end
    end

    assign tag_index = rank;
    assign write_data = {16'd0, mask, 10'd0, tag_head[tag_index][21:0]};

    plb_sram_128x64_1r1w u_ring (
      .clk           (gated_clock),
      .read_enable   (drain),
      .read_address  (read_row[6:0]),
      .read_data     (ring_read_data[b]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data)
    );
  end

  // LIST CLOSE
  // The list closes once nothing is left in the dispatcher, the tag queue or
  // the input registers. A partial row is closed as it stands; otherwise an
  // empty row is closed as soon as the ring has a free row.
  logic armed;
  logic closed;
  logic [7:0] last_row;
  logic [3:0] last_keep;
  logic [7:0] rows_held;
  logic close_ready;
  logic close;

  assign rows_held = write_pointer[9:2] - read_row;
  assign close_ready = armed && dispatcher_idle && tag_count == 6'd0 && res_valid_q == 4'd0;
  assign close = close_ready && (write_pointer[1:0] != 2'd0 || !rows_held[7]);
  assign row_padding = close ? 3'd4 - 3'(write_pointer[1:0]) : 3'd0;

  always_ff @(posedge gated_clock) begin
    if (!rst_n) begin
      write_pointer <= 10'd0;
    end else begin
      write_pointer <= write_pointer + 10'(kept_count) + 10'(row_padding);
    end
  end

  always_ff @(posedge gated_clock) begin
    if (close) begin
      last_row <= write_pointer[9:2];
      last_keep <= 4'((5'd1 << write_pointer[1:0]) - 5'd1);
    end
  end

  // ROW DRAIN
  logic [10:0] credits;
  logic last_row_now;
  logic [3:0] drain_keep;

  assign drain = rows_held != 8'd0 && credits != 11'd0;
  assign row_drained = drain;
  assign last_row_now = closed && read_row == last_row;
  assign drain_keep = last_row_now ? last_keep : 4'b1111;

  always_ff @(posedge gated_clock) begin
    if (!rst_n) begin
      armed <= 1'b0;
      closed <= 1'b0;
    end else begin
      if (build_start) begin
        armed <= 1'b1;
      end else if (close) begin
        armed <= 1'b0;
      end
      if (close) begin
        closed <= 1'b1;
      end else if (drain && last_row_now) begin
        closed <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (!rst_n) begin
      read_row <= 8'd0;
    end else begin
      read_row <= read_row + 8'(drain);
    end
  end

  // CREDITS
  // A return pulse is counted at the end of the cycle after it, and the
  // programmed count is added once, at the first START after reset.
  always_ff @(posedge gated_clock) begin
    if (!rst_n) begin
      credits <= 11'd0;
    end else begin
      credits <= credits + 11'(crd_q) - 11'(drain) + (credits_load ? 11'(cfg_credits) : 11'd0);
    end
  end

  // BEAT REGISTERS
  logic read_valid_q;
  logic [3:0] read_keep_q;
  logic read_last_q;

  always_ff @(posedge gated_clock) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= drain;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (drain) begin
      read_keep_q <= drain_keep;
      read_last_q <= last_row_now;
    end
  end

  // Outputs are 0 between beats and in entries that are not kept.
  always_ff @(posedge gated_clock) begin
    if (!rst_n) begin
      lst_valid_q <= 1'b0;
      lst_keep <= 4'd0;
      lst_last <= 1'b0;
      lst_data <= '0;
    end else begin
      lst_valid_q <= read_valid_q;
      if (read_valid_q || lst_valid_q) begin
        lst_keep <= read_valid_q ? read_keep_q : 4'd0;
        lst_last <= read_valid_q && read_last_q;
        for (int s = 0; s < 4; s++) begin
          lst_data[64*s +: 64] <= ring_read_data[s] & {64{read_valid_q && read_keep_q[s]}};
        end
      end
    end
  end

  assign list_done = lst_valid_q && lst_last;

  // STATISTICS
  logic [2:0] empty_count;

  assign empty_count = 3'(res_valid_q[0] && !res_any_q[0]) + 3'(res_valid_q[1] && !res_any_q[1])
                     + 3'(res_valid_q[2] && !res_any_q[2]) + 3'(res_valid_q[3] && !res_any_q[3]);

  plb_saturating_counter #(.WIDTH(20), .STEP_BITS(3)) u_entries (
    .clk   (gated_clock),
    .rst_n (rst_n),
    .clear (build_start),
    .step  (kept_count),
    .value (entries)
  );

  plb_saturating_counter #(.WIDTH(20), .STEP_BITS(3)) u_empty_entries (
    .clk   (gated_clock),
    .rst_n (rst_n),
    .clear (build_start),
    .step  (empty_count),
    .value (empty_entries)
  );

  // The gate opens for control, a credit, a pending close, queued tags, a
  // drain and the two beat stages behind it.
  assign gate_enable = !rst_n
                    || build_start
                    || credits_load
                    || crd_q
                    || (armed && dispatcher_idle)
                    || tag_push != 4'd0
                    || tag_count != 6'd0
                    || drain
                    || read_valid_q
                    || lst_valid_q;

endmodule
