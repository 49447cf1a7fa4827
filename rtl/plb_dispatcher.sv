// Walks the visits of each i-cluster, prunes their candidates by box distance and issues the survivors to the lanes.
module plb_dispatcher
  import plb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 build_start,
  input  logic                 bus_valid,
  input  logic [1:0]           bus_kind,
  input  logic [7:0]           bus_addr,
  input  logic [319:0]         bus_data,
  input  logic [4:0]           cfg_grid_x,
  input  logic [4:0]           cfg_grid_y,
  input  logic [2:0]           cfg_periodic,
  input  logic [8:0]           cfg_columns,
  input  logic [15:0]          cfg_box_x,
  input  logic [15:0]          cfg_box_y,
  input  logic [15:0]          cfg_box_z,
  input  logic [31:0]          cfg_rlist_squared,
  output logic                 irecord_valid,
  output logic [7:0]           irecord_cluster,
  output logic                 irecord_buffer,
  output logic [3:0]           irecord_mask,
  output logic [3:0]           jq_valid,
  output logic [3:0][7:0]      jq_cluster,
  output logic [3:0][5:0]      jq_shift,
  output logic [3:0][3:0]      jq_mask,
  output logic [3:0]           jq_buffer,
  output logic [3:0]           jq_self,
  output logic [3:0]           tag_push,
  output logic [3:0][22:0]     tag_data,
  input  logic [1:0][2:0]      result_buffer_counts,
  input  logic                 row_drained,
  input  logic [2:0]           row_padding,
  output logic                 idle,
  output logic [19:0]          visits,
  output logic [19:0]          pairs,
  output logic [19:0]          issue_span
);

  // LANE BUS INPUT REGISTER
  // These registers run on the free clock, so a message is never lost to the unit gate.
  logic bus_valid_q;
  logic [1:0] bus_kind_q;
  logic [7:0] bus_addr_q;
  logic [14:0] bus_column_q;
  logic [95:0] bus_box_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid_q <= 1'b0;
    end else begin
      bus_valid_q <= bus_valid && bus_kind != BUS_IRECORD;
    end
  end

  always_ff @(posedge clk) begin
    if (bus_valid && bus_kind != BUS_IRECORD) begin
      bus_kind_q <= bus_kind;
      bus_addr_q <= bus_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (bus_valid && bus_kind == BUS_COLUMN) begin
      bus_column_q <= bus_data[14:0];
    end
  end

  always_ff @(posedge clk) begin
    if (bus_valid && bus_kind == BUS_CLUSTER) begin
      bus_box_q <= bus_data[287:192];
    end
  end

  logic cluster_message;
  logic column_message;
  logic param_message;

  assign cluster_message = bus_valid_q && bus_kind_q == BUS_CLUSTER;
  assign column_message = bus_valid_q && bus_kind_q == BUS_COLUMN;
  assign param_message = bus_valid_q && bus_kind_q == BUS_PARAM;

  // UNIT CLOCK GATE
  logic gate_enable;
  logic gated_clock;

  plb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clock (gated_clock)
  );

  // BOUNDS WRITER
  logic bounds_write;
  logic [5:0] bounds_write_address;
  logic [255:0] bounds_write_x;
  logic [255:0] bounds_write_y;
  logic [255:0] bounds_write_z;
  logic walk_start;

  plb_bounds_writer u_bounds_writer (
    .clk             (gated_clock),
    .rst_n           (rst_n),
    .build_start     (build_start),
    .cluster_message (cluster_message),
    .param_message   (param_message),
    .cluster         (bus_addr_q),
    .box             (bus_box_q),
    .write           (bounds_write),
    .write_address   (bounds_write_address),
    .write_data_x    (bounds_write_x),
    .write_data_y    (bounds_write_y),
    .write_data_z    (bounds_write_z),
    .walk_start      (walk_start)
  );

  // VISIT GENERATOR
  logic advance;
  logic head_valid;
  logic [7:0] head_cluster;
  logic head_self;
  logic [5:0] head_shift;
  logic [7:0] head_first;
  logic [2:0] head_count;
  logic [3:0] head_last_mask;
  logic [3:0] head_candidates;
  logic [2:0] head_i_slot;
  logic next_valid;
  logic [5:0] next_address;
  logic [2:0] visit_count;
  logic generator_done;
  logic generator_active;

  plb_visit_generator u_visit_generator (
    .clk             (gated_clock),
    .rst_n           (rst_n),
    .build_start     (build_start),
    .walk_start      (walk_start),
    .column_message  (column_message),
    .column_address  (bus_addr_q),
    .column_word     (bus_column_q),
    .cfg_grid_x      (cfg_grid_x),
    .cfg_grid_y      (cfg_grid_y),
    .cfg_periodic    (cfg_periodic),
    .cfg_columns     (cfg_columns),
    .advance         (advance),
    .head_valid      (head_valid),
    .head_cluster    (head_cluster),
    .head_self       (head_self),
    .head_shift      (head_shift),
    .head_first      (head_first),
    .head_count      (head_count),
    .head_last_mask  (head_last_mask),
    .head_candidates (head_candidates),
    .head_i_slot     (head_i_slot),
    .next_valid      (next_valid),
    .next_address    (next_address),
    .queue_count     (visit_count),
    .done            (generator_done),
    .active          (generator_active)
  );

  // BOX TEST
  logic ready;
  logic [255:0] bounds_x;
  logic [255:0] bounds_y;
  logic [255:0] bounds_z;
  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;
  logic [3:0] stage3_survivors;
  logic [2:0] stage3_survivor_count;
  logic [2:0] stage2_release_count;
  logic [2:0] stage3_release_count;
  logic [7:0] stage3_cluster;
  logic stage3_self;
  logic [5:0] stage3_shift;
  logic [7:0] stage3_first;
  logic [2:0] stage3_count;
  logic [3:0] stage3_last_mask;

  plb_box_test u_box_test (
    .clk                   (gated_clock),
    .rst_n                 (rst_n),
    .ready                 (ready),
    .advance               (advance),
    .head_cluster          (head_cluster),
    .head_self             (head_self),
    .head_shift            (head_shift),
    .head_first            (head_first),
    .head_count            (head_count),
    .head_last_mask        (head_last_mask),
    .head_candidates       (head_candidates),
    .head_i_slot           (head_i_slot),
    .bounds_x              (bounds_x),
    .bounds_y              (bounds_y),
    .bounds_z              (bounds_z),
    .cfg_box_x             (cfg_box_x),
    .cfg_box_y             (cfg_box_y),
    .cfg_box_z             (cfg_box_z),
    .cfg_rlist_squared     (cfg_rlist_squared),
    .stage1_valid          (stage1_valid),
    .stage2_valid          (stage2_valid),
    .stage3_valid          (stage3_valid),
    .stage3_survivors      (stage3_survivors),
    .stage3_survivor_count (stage3_survivor_count),
    .stage2_release_count  (stage2_release_count),
    .stage3_release_count  (stage3_release_count),
    .stage3_cluster        (stage3_cluster),
    .stage3_self           (stage3_self),
    .stage3_shift          (stage3_shift),
    .stage3_first          (stage3_first),
    .stage3_count          (stage3_count),
    .stage3_last_mask      (stage3_last_mask)
  );

  // SURVIVOR QUEUE
  // Survivors enter in candidate order, packed to ranks 0 to count-1. An entry
  // holds i in [7:0], j in [15:8], the shift in [21:16], the j mask in [25:22]
  // and the self-pair flag in [26].
  logic [3:0][26:0] candidate_entry;
  logic [3:0][26:0] survivor_entry;
  logic [1:0] self_rank;
  logic [3:0][26:0] queue_data;
  logic [5:0] queue_count;
  logic [2:0] issue_count;

  assign self_rank = stage3_cluster[1:0] - stage3_first[1:0];

  for (genvar c = 0; c < 4; c++) begin : g_entry
    logic [3:0] j_mask;
    logic self_pair;

    assign j_mask = (3'(c) == stage3_count - 3'd1) ? stage3_last_mask : 4'b1111;
    assign self_pair = stage3_self && 2'(c) == self_rank;
    assign candidate_entry[c] = {self_pair, j_mask, stage3_shift, stage3_first + 8'(c), stage3_cluster};
  end

  logic [3:0][1:0] survivor_rank;

  assign survivor_rank[0] = 2'd0;
  assign survivor_rank[1] = 2'(stage3_survivors[0]);
  assign survivor_rank[2] = 2'(stage3_survivors[0]) + 2'(stage3_survivors[1]);
  assign survivor_rank[3] = 2'(stage3_survivors[0]) + 2'(stage3_survivors[1]) + 2'(stage3_survivors[2]);

  always_comb begin
    survivor_entry = '0;
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        if (stage3_survivors[c] && survivor_rank[c] == 2'(r)) begin
          survivor_entry[r] = survivor_entry[r] | candidate_entry[c];
        end
      end
    end
  end

  plb_rank_queue #(.WIDTH(27), .DEPTH(SURVIVOR_DEPTH)) u_survivor_queue (
    .clk        (gated_clock),
    .rst_n      (rst_n),
    .push_count (stage3_survivor_count),
    .push_data  (survivor_entry),
    .pop_count  (issue_count),
    .head_data  (queue_data),
    .count      (queue_count)
  );

  // LANE ISSUE
  logic lanes_busy;

  plb_lane_issue u_lane_issue (
    .clk         (gated_clock),
    .rst_n       (rst_n),
    .build_start (build_start),
    .queue_data  (queue_data),
    .queue_count (queue_count),
    .issue_count (issue_count),
    .jq_valid    (jq_valid),
    .jq_cluster  (jq_cluster),
    .jq_shift    (jq_shift),
    .jq_mask     (jq_mask),
    .jq_buffer   (jq_buffer),
    .jq_self     (jq_self),
    .tag_push    (tag_push),
    .tag_data    (tag_data),
    .lanes_busy  (lanes_busy),
    .pairs       (pairs),
    .issue_span  (issue_span)
  );

  // RING RELEASE
  // The slots that come back to the ring in a cycle. ring_release_q is a
  // register of its own, kept through synthesis, that loads what the BT3
  // release count loads; the ring term and the S update read it alone, so
  // that a revision that gives back more slots changes only its input.
  (* keep *) logic [3:0] ring_release_q;

  always_ff @(posedge gated_clock) begin
    if (!rst_n) begin
      ring_release_q <= 4'd0;
    end else begin
      ring_release_q <= 4'(stage2_release_count);
    end
  end

  // ADVANCE RULE
  // Every term comes from registers: S, the survivor count and the ring
  // release, the BT3 counts, the BT1 and BT2 valids and the i-buffer zero
  // flags.
  logic [9:0] ring_slots;                  // S
  logic [1:0][5:0] buffer_outstanding;
  logic [1:0] buffer_empty;
  logic ring_ok;
  logic reserve_ok;
  logic buffer_ok;
  logic [6:0] reserve;

  assign ring_ok = ring_slots <= 10'(RING_SLOTS - 4) + 10'(ring_release_q);
  assign reserve = 7'(queue_count) + 7'(stage3_survivor_count) + {4'd0, stage1_valid, 2'd0} + {4'd0, stage2_valid, 2'd0};
  assign reserve_ok = reserve <= 7'(SURVIVOR_DEPTH - 4);
  assign buffer_ok = !head_self || buffer_empty[head_cluster[0]];
  assign advance = ready && ring_ok && reserve_ok && buffer_ok;

  // BOUNDS READ
  // The advance only picks between two addresses that are ready early.
  logic bounds_enable;
  logic [5:0] bounds_address;
  logic [5:0] hold_address;
  logic read_present;

  assign hold_address = bounds_write ? bounds_write_address : head_first[7:2];
  assign read_present = advance ? next_valid : head_valid;
  assign bounds_address = advance ? next_address : hold_address;
  assign bounds_enable = read_present || bounds_write;

  always_ff @(posedge gated_clock) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= read_present;
    end
  end

  plb_sram_64x256 u_bounds_x (
    .clk        (gated_clock),
    .enable     (bounds_enable),
    .write      (bounds_write),
    .address    (bounds_address),
    .write_data (bounds_write_x),
    .read_data  (bounds_x)
  );

  plb_sram_64x256 u_bounds_y (
    .clk        (gated_clock),
    .enable     (bounds_enable),
    .write      (bounds_write),
    .address    (bounds_address),
    .write_data (bounds_write_y),
    .read_data  (bounds_y)
  );

  plb_sram_64x256 u_bounds_z (
    .clk        (gated_clock),
    .enable     (bounds_enable),
    .write      (bounds_write),
    .address    (bounds_address),
    .write_data (bounds_write_z),
    .read_data  (bounds_z)
  );

  // RING SLOTS
  logic [9:0] ring_base;

  assign ring_base = ring_slots - 10'(ring_release_q) - {7'd0, row_drained, 2'd0} + 10'(row_padding);

  always_ff @(posedge gated_clock) begin
    if (!rst_n) begin
      ring_slots <= 10'd0;
    end else begin
      ring_slots <= advance ? ring_base + 10'd4 : ring_base;
    end
  end

  // I-BUFFER COUNTS
  // A candidate is outstanding from its advance until BT3 rejects it or its
  // result sits in the compactor's input register.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic load;
    logic [5:0] release_count;
    logic [5:0] base;

    assign load = advance && head_cluster[0] == 1'(b);
    assign release_count = (stage3_cluster[0] == 1'(b)) ? 6'(stage3_release_count) : 6'd0;
    assign base = buffer_outstanding[b] - release_count - 6'(result_buffer_counts[b]);

    always_ff @(posedge gated_clock) begin
      if (!rst_n) begin
        buffer_outstanding[b] <= 6'd0;
        buffer_empty[b] <= 1'b1;
      end else begin
        buffer_outstanding[b] <= load ? base + 6'd4 : base;
        buffer_empty[b] <= !load && base == 6'd0;
      end
    end
  end

  // I-RECORD REQUEST
  always_ff @(posedge gated_clock) begin
    if (!rst_n) begin
      irecord_valid <= 1'b0;
    end else begin
      irecord_valid <= advance && head_self;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (ready && head_self) begin
      irecord_cluster <= head_cluster;
      irecord_buffer <= head_cluster[0];
      irecord_mask <= (3'(head_cluster[1:0] - head_first[1:0]) == head_count - 3'd1) ? head_last_mask : 4'b1111;
    end
  end

  // STATISTICS
  plb_saturating_counter #(.WIDTH(20), .STEP_BITS(1)) u_visits (
    .clk   (gated_clock),
    .rst_n (rst_n),
    .clear (build_start),
    .step  (advance),
    .value (visits)
  );

  // IDLE
  logic stages_empty;

  assign stages_empty = visit_count == 3'd0 && !stage1_valid && !stage2_valid && !stage3_valid && queue_count == 6'd0;
  assign idle = generator_done && stages_empty;

  // The gate opens for a message, a running walk and anything in flight. Held
  // ring slots and outstanding candidates keep it open for the compactor's
  // updates, and padding can come while S is 0.
  assign gate_enable = !rst_n
                    || build_start
                    || bus_valid_q
                    || walk_start
                    || generator_active
                    || !stages_empty
                    || jq_valid != 4'd0
                    || lanes_busy
                    || irecord_valid
                    || ring_slots != 10'd0
                    || row_padding != 3'd0
                    || buffer_empty != 2'b11;

endmodule
