// Three-stage box test of the four candidates of a visit against the i box.
module plb_box_test (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ready,
  input  logic                 advance,
  input  logic [7:0]           head_cluster,
  input  logic                 head_self,
  input  logic [5:0]           head_shift,
  input  logic [7:0]           head_first,
  input  logic [2:0]           head_count,
  input  logic [3:0]           head_last_mask,
  input  logic [3:0]           head_candidates,
  input  logic [2:0]           head_i_slot,
  input  logic [255:0]         bounds_x,
  input  logic [255:0]         bounds_y,
  input  logic [255:0]         bounds_z,
  input  logic [15:0]          cfg_box_x,
  input  logic [15:0]          cfg_box_y,
  input  logic [15:0]          cfg_box_z,
  input  logic [31:0]          cfg_rlist_squared,
  output logic                 stage1_valid,
  output logic                 stage2_valid,
  output logic                 stage3_valid,
  output logic [3:0]           stage3_survivors,
  output logic [2:0]           stage3_survivor_count,
  output logic [2:0]           stage2_release_count,
  output logic [2:0]           stage3_release_count,
  output logic [7:0]           stage3_cluster,
  output logic                 stage3_self,
  output logic [5:0]           stage3_shift,
  output logic [7:0]           stage3_first,
  output logic [2:0]           stage3_count,
  output logic [3:0]           stage3_last_mask
);

  // BOXES ON THE MACRO OUTPUTS
  logic [2:0][7:0][15:0] slot_min;
  logic [2:0][7:0][15:0] slot_max;
  logic [2:0][15:0] box_length;

  for (genvar s = 0; s < 8; s++) begin : g_slot
    assign slot_min[0][s] = bounds_x[32*s +: 16];
    assign slot_max[0][s] = bounds_x[32*s + 16 +: 16];
    assign slot_min[1][s] = bounds_y[32*s +: 16];
    assign slot_max[1][s] = bounds_y[32*s + 16 +: 16];
    assign slot_min[2][s] = bounds_z[32*s +: 16];
    assign slot_max[2][s] = bounds_z[32*s + 16 +: 16];
  end

  assign box_length[0] = cfg_box_x;
  assign box_length[1] = cfg_box_y;
  assign box_length[2] = cfg_box_z;

  // I BOX
  // Taken from the self visit's word and kept, with the bounds a +1 or -1
  // shift needs, so later visits do no adding ahead of the gap subtraction.
  logic [2:0][15:0] i_min_now;
  logic [2:0][15:0] i_max_now;
  logic [2:0][15:0] i_min;
  logic [2:0][15:0] i_max;
  logic [2:0][17:0] i_max_less_box;        // signed
  logic [2:0][16:0] i_min_plus_box;

  for (genvar a = 0; a < 3; a++) begin : g_i_box
    assign i_min_now[a] = slot_min[a][head_i_slot];
    assign i_max_now[a] = slot_max[a][head_i_slot];

    always_ff @(posedge clk) begin
      if (ready && head_self) begin
        i_min[a] <= i_min_now[a];
        i_max[a] <= i_max_now[a];
        i_max_less_box[a] <= {2'b00, i_max_now[a]} - {2'b00, box_length[a]};
        i_min_plus_box[a] <= {1'b0, i_min_now[a]} + {1'b0, box_length[a]};
      end
    end
  end

  // BT1 GAPS
  // Every coordinate lies below its box length, so with shift +1 only the
  // low-side gap can be positive, and with -1 only the high side.
  logic [3:0][2:0][16:0] gap;

  for (genvar a = 0; a < 3; a++) begin : g_axis
    logic shift_plus;
    logic shift_minus;
    logic [17:0] low_bound;
    logic [17:0] high_bound;

    assign shift_plus = head_shift[2*a +: 2] == 2'b01;
    assign shift_minus = head_shift[2*a +: 2] == 2'b11;

    always_comb begin
      if (head_self) begin
        low_bound = {2'b00, i_max_now[a]};
        high_bound = {2'b00, i_min_now[a]};
      end else begin
        low_bound = shift_plus ? i_max_less_box[a] : {2'b00, i_max[a]};
        high_bound = shift_minus ? {1'b0, i_min_plus_box[a]} : {2'b00, i_min[a]};
      end
    end

    for (genvar c = 0; c < 4; c++) begin : g_candidate
      logic [2:0] j_slot;
      logic [17:0] low_gap;
      logic [17:0] high_gap;
      logic low_on;
      logic high_on;

      assign j_slot = 3'(head_first[1:0]) + 3'(c);
      assign low_gap = {2'b00, slot_min[a][j_slot]} - low_bound;
      assign high_gap = high_bound - {2'b00, slot_max[a][j_slot]};
      assign low_on = !shift_minus && !low_gap[17];
      assign high_on = !shift_plus && !high_gap[17];
      assign gap[c][a] = (low_gap[16:0] & {17{low_on}}) | (high_gap[16:0] & {17{high_on}});
    end
  end

  logic [3:0][2:0][15:0] stage1_gap;
  logic [3:0][2:0] stage1_far;
  logic [7:0] stage1_cluster;
  logic stage1_self;
  logic [5:0] stage1_shift;
  logic [7:0] stage1_first;
  logic [2:0] stage1_count;
  logic [3:0] stage1_last_mask;
  logic [3:0] stage1_candidates;

  always_ff @(posedge clk) begin
    if (ready) begin
      for (int c = 0; c < 4; c++) begin
        for (int a = 0; a < 3; a++) begin
          stage1_gap[c][a] <= gap[c][a][15:0];
          stage1_far[c][a] <= gap[c][a][16];
        end
      end
      stage1_cluster <= head_cluster;
      stage1_self <= head_self;
      stage1_shift <= head_shift;
      stage1_first <= head_first;
      stage1_count <= head_count;
      stage1_last_mask <= head_last_mask;
      stage1_candidates <= head_candidates;
    end
  end

  // BT2 PRODUCTS
  // Each square is split into the three 8 x 8 products of its byte halves,
  // g*g = {h*h, l*l} + (h*l << 9), and summed in BT3, to keep BT2 short.
  logic [3:0][2:0][15:0] stage2_high;
  logic [3:0][2:0][15:0] stage2_low;
  logic [3:0][2:0][15:0] stage2_cross;
  logic [3:0] stage2_far;
  logic [7:0] stage2_cluster;
  logic stage2_self;
  logic [5:0] stage2_shift;
  logic [7:0] stage2_first;
  logic [2:0] stage2_count;
  logic [3:0] stage2_last_mask;
  logic [3:0] stage2_candidates;

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      for (int c = 0; c < 4; c++) begin
        for (int a = 0; a < 3; a++) begin
          stage2_high[c][a] <= stage1_gap[c][a][15:8] * stage1_gap[c][a][15:8];
          stage2_low[c][a] <= stage1_gap[c][a][7:0] * stage1_gap[c][a][7:0];
          stage2_cross[c][a] <= stage1_gap[c][a][15:8] * stage1_gap[c][a][7:0];
        end
        stage2_far[c] <= |stage1_far[c];
      end
      stage2_cluster <= stage1_cluster;
      stage2_self <= stage1_self;
      stage2_shift <= stage1_shift;
      stage2_first <= stage1_first;
      stage2_count <= stage1_count;
      stage2_last_mask <= stage1_last_mask;
      stage2_candidates <= stage1_candidates;
    end
  end

  // BT3 SUM AND COMPARE
  logic [3:0] survive;
  logic [2:0] survive_count;

  for (genvar c = 0; c < 4; c++) begin : g_compare
    logic [33:0] distance;

    assign distance = 34'({stage2_high[c][0], stage2_low[c][0]}) + 34'({stage2_cross[c][0], 9'd0})
                    + 34'({stage2_high[c][1], stage2_low[c][1]}) + 34'({stage2_cross[c][1], 9'd0})
                    + 34'({stage2_high[c][2], stage2_low[c][2]}) + 34'({stage2_cross[c][2], 9'd0});
    assign survive[c] = stage2_candidates[c] && !stage2_far[c] && distance <= 34'(cfg_rlist_squared);
  end

  assign survive_count = 3'(survive[0]) + 3'(survive[1]) + 3'(survive[2]) + 3'(survive[3]);

  // The slots that BT3 gives back are also put out a cycle early, for the
  // dispatcher's own copy of the count.
  assign stage2_release_count = stage2_valid ? 3'd4 - survive_count : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage3_survivor_count <= 3'd0;
      stage3_release_count <= 3'd0;
    end else begin
      stage1_valid <= advance;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage3_survivor_count <= stage2_valid ? survive_count : 3'd0;
      stage3_release_count <= stage2_release_count;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      stage3_survivors <= survive;
      stage3_cluster <= stage2_cluster;
      stage3_self <= stage2_self;
      stage3_shift <= stage2_shift;
      stage3_first <= stage2_first;
      stage3_count <= stage2_count;
      stage3_last_mask <= stage2_last_mask;
    end
  end

endmodule
