// Correlator tile
module acq_tile
  import acq_pkg::*;
(
  input  logic                                  clk_core,
  input  logic                                  rst_core_n,

  // Broadcast
  input  logic                                  feed_valid,
  input  logic                                  feed_load,
  input  logic                                  feed_last,
  input  logic [FEED_SYMBOLS*SYMBOL_BITS-1:0]   feed_data,
  input  logic [2:0]                            tile_id,

  // Report
  output logic                                  rep_valid,
  output logic                                  rep_kind,
  output logic [REP_BITS-1:0]                   rep_data,

  // Scan
  input  logic                                  scan_en,
  input  logic [TILE_CHAINS-1:0]                scan_in,
  output logic [TILE_CHAINS-1:0]                scan_out
);

  localparam int FEED_BITS = FEED_SYMBOLS * SYMBOL_BITS;
  localparam int FIELD_BITS = SYMBOL_BITS / 4;
  localparam int PAIR_BITS = SYMBOL_BITS + 4;
  localparam int SET_LEVELS = $clog2(LANES);
  localparam int SET_ENTRIES = 1 << SET_LEVELS;
  localparam int INDEX_BITS = $clog2(SLOTS);

  // Record field widths
  localparam int PERIOD_BITS = LD_SEGLEN - LD_PERIOD;
  localparam int LENGTH_BITS = LD_NSEG - LD_SEGLEN;
  localparam int SEGMENTS_BITS = LD_CFG - LD_NSEG;
  localparam int FIRST_BITS = LD_COUNT - LD_FIRST;
  localparam int COUNT_BITS = LD_SCALE - LD_COUNT;

  // Count cycles from the one in which the last beat sits in the input flops. The last metric of a
  // pass is written in cycle 15 and the next pass applies its loads in cycle 17. The sample is taken
  // between them, in cycle 16.
  localparam int SAMPLE_COUNT = 16;
  localparam int FINAL_COUNT = SAMPLE_COUNT + 3 + SET_LEVELS;
  localparam int REPORT_COUNT = 32;
  localparam int SET_B_DELAY = 4;

  // Stage the reset inside the tile
  logic rst_n;

  always_ff @(posedge clk_core) begin
    rst_n <= rst_core_n;
  end

  // Register the broadcast
  logic                 valid_q;
  logic                 load_q;
  logic                 last_q;
  logic [FEED_BITS-1:0] data_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      load_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      valid_q <= feed_valid;
      load_q <= feed_load;
      last_q <= feed_last;
    end
  end

  always_ff @(posedge clk_core) begin
    data_q <= feed_data;
  end

  // Form the sum and difference of I and Q of each polarization once for the derotation in every slot
  logic [FEED_SYMBOLS*PAIR_BITS-1:0] pairs;

  for (genvar lane = 0; lane < FEED_SYMBOLS; lane++) begin : g_pair
    logic signed [FIELD_BITS:0] x_i;
    logic signed [FIELD_BITS:0] x_q;
    logic signed [FIELD_BITS:0] y_i;
    logic signed [FIELD_BITS:0] y_q;

    assign x_i = (FIELD_BITS+1)'(signed'(data_q[lane*SYMBOL_BITS +: FIELD_BITS]));
    assign x_q = (FIELD_BITS+1)'(signed'(data_q[lane*SYMBOL_BITS+FIELD_BITS +: FIELD_BITS]));
    assign y_i = (FIELD_BITS+1)'(signed'(data_q[lane*SYMBOL_BITS+2*FIELD_BITS +: FIELD_BITS]));
    assign y_q = (FIELD_BITS+1)'(signed'(data_q[lane*SYMBOL_BITS+3*FIELD_BITS +: FIELD_BITS]));
    assign pairs[lane*PAIR_BITS +: PAIR_BITS] = {y_i - y_q, y_i + y_q, x_i - x_q, x_i + x_q};
  end

  // Decode a load beat for this tile
  logic                   load_match;
  logic                   load_a;
  logic                   load_b;
  logic [FIRST_BITS-1:0]  load_first;
  logic [COUNT_BITS-1:0]  load_count;
  logic [FIRST_BITS:0]    load_end;
  logic [HYP_BITS-1:0]    load_base;
  logic [PERIOD_BITS-1:0] load_period;
  logic [LENGTH_BITS-1:0] load_length;

  assign load_match = load_q && (data_q[LD_TILE +: 3] == tile_id);
  assign load_a = load_match && !data_q[LD_SET];
  assign load_b = load_match && data_q[LD_SET];
  assign load_first = data_q[LD_FIRST +: FIRST_BITS];
  assign load_count = data_q[LD_COUNT +: COUNT_BITS];
  assign load_end = {1'b0, load_first} + (FIRST_BITS+1)'(load_count);
  assign load_base = data_q[LD_HYP +: HYP_BITS] - HYP_BITS'(load_first);
  assign load_period = data_q[LD_PERIOD +: PERIOD_BITS];
  assign load_length = data_q[LD_SEGLEN +: LENGTH_BITS];

  // Apply the loads on the next replay beat
  logic apply_pending_q;
  logic apply;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      apply_pending_q <= 1'b0;
    end else if (load_match) begin
      apply_pending_q <= 1'b1;
    end else if (valid_q) begin
      apply_pending_q <= 1'b0;
    end
  end

  assign apply = valid_q && apply_pending_q;

  // Count the cycles after the last beat
  logic [6:0] count_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      count_q <= 7'd0;
    end else if (last_q) begin
      count_q <= 7'd1;
    end else if ((count_q != 7'd0) && (count_q != 7'd127)) begin
      count_q <= count_q + 7'd1;
    end
  end

  logic sample_now;
  logic final_now;
  logic tree_window;

  assign sample_now = count_q == 7'(SAMPLE_COUNT);
  assign final_now = count_q == 7'(FINAL_COUNT);
  assign tree_window = (count_q >= 7'(SAMPLE_COUNT)) && (count_q <= 7'(FINAL_COUNT));

  // Gate the tile registers
  logic tile_clk;
  logic tile_enable;

  assign tile_enable = load_match || apply || tree_window;

  acq_clock_gate u_gate_tile (
    .clk(clk_core),
    .enable(tile_enable),
    .force_open(!rst_n),
    .scan_en(scan_en),
    .gated_clk(tile_clk)
  );

  // Steer each group of eight slots
  logic [LANES-1:0]                 group_take;
  logic [LANES-1:0]                 group_set_b;
  logic [LANES-1:0]                 pilot_clk;
  logic [LANES-1:0][63:0]           group_pattern;
  logic [LANES-1:0]                 group_steer_valid;
  logic [LANES-1:0][PAIR_BITS-1:0]  group_pair;
  logic [LANES-1:0]                 group_derotated_valid;
  logic [LANES-1:0]                 group_steer_first;
  logic [LANES-1:0]                 group_derotated_last;
  logic [LANES-1:0]                 group_hold_first;
  logic [7:0]                       load_period_less_8;
  logic [3:0]                       load_length_less_1;

  assign load_period_less_8 = 8'(load_period - PERIOD_BITS'(8));
  assign load_length_less_1 = 4'(load_length - LENGTH_BITS'(1));

  for (genvar group = 0; group < LANES; group++) begin : g_group
    assign group_take[group] = load_a || (load_b && ((FIRST_BITS+1)'(8*group) >= {1'b0, load_first}));

    acq_slot_group #(
      .GROUP(group),
      .PAIR_BITS(PAIR_BITS)
    ) u_group (
      .clk(clk_core),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .feed_valid(valid_q),
      .feed_pairs(pairs),
      .load(group_take[group]),
      .load_b(load_b),
      .load_base(load_base),
      .load_first(load_first),
      .load_end(load_end),
      .load_period_less_8(load_period_less_8),
      .load_length_less_1(load_length_less_1),
      .load_segments(data_q[LD_NSEG +: SEGMENTS_BITS]),
      .load_pattern(data_q[LD_PATTERN +: 64]),
      .apply(apply),
      .pilot_clk(pilot_clk[group]),
      .pattern(group_pattern[group]),
      .steer_valid(group_steer_valid[group]),
      .pair(group_pair[group]),
      .steer_first(group_steer_first[group]),
      .derotated_valid(group_derotated_valid[group]),
      .derotated_last(group_derotated_last[group]),
      .hold_first(group_hold_first[group]),
      .set_b(group_set_b[group])
    );
  end

  // Shadow the report fields of both sets until the next replay beat
  logic [HYP_BITS-1:0]   shadow_base_q [2];
  logic [CFG_BITS-1:0]   shadow_config_q [2];
  logic [SCALE_BITS-1:0] shadow_scale_q [2];
  logic                  shadow_trace_q;
  logic [HYP_BITS-1:0]   applied_base_q [2];
  logic [CFG_BITS-1:0]   applied_config_q [2];
  logic [SCALE_BITS-1:0] applied_scale_q [2];
  logic                  applied_trace_q;

  for (genvar set = 0; set < 2; set++) begin : g_set_fields
    logic set_load;

    assign set_load = (set == 0) ? load_a : load_b;

    always_ff @(posedge tile_clk) begin
      if (set_load) begin
        shadow_base_q[set] <= load_base;
        shadow_config_q[set] <= data_q[LD_CFG +: CFG_BITS];
        shadow_scale_q[set] <= data_q[LD_SCALE +: SCALE_BITS];
      end
      if (apply) begin
        applied_base_q[set] <= shadow_base_q[set];
        applied_config_q[set] <= shadow_config_q[set];
        applied_scale_q[set] <= shadow_scale_q[set];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      shadow_trace_q <= 1'b0;
      applied_trace_q <= 1'b0;
    end else begin
      if (load_a) begin
        shadow_trace_q <= data_q[LD_TRACE];
      end
      if (apply) begin
        applied_trace_q <= shadow_trace_q;
      end
    end
  end

  // Slots
  logic [2:0]                        visit_q;
  logic [SLOTS-1:0]                  hold_pending;
  logic [SLOTS-1:0][SUM_BITS-1:0]    hold_i;
  logic [SLOTS-1:0][SUM_BITS-1:0]    hold_q;
  logic [SLOTS-1:0]                  hold_taken;
  logic [SLOTS-1:0]                  segment_end;
  logic [SLOTS-1:0]                  metric_write;
  logic [LANES-1:0]                  metric_first;
  logic [LANES-1:0][METRIC_BITS-1:0] metric_data;
  logic [SLOTS-1:0][METRIC_BITS-1:0] metric;
  logic [SLOTS-1:0]                  candidate;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    acq_slot #(
      .INDEX(slot),
      .PAIR_BITS(PAIR_BITS)
    ) u_slot (
      .clk(clk_core),
      .pilot_clk(pilot_clk[slot/8]),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(group_take[slot/8]),
      .load_base_phase(load_base[3:0]),
      .load_first(load_first),
      .load_end(load_end),
      .apply(apply),
      .pattern(group_pattern[slot/8]),
      .steer_valid(group_steer_valid[slot/8]),
      .pair(group_pair[slot/8]),
      .steer_first(group_steer_first[slot/8]),
      .derotated_valid(group_derotated_valid[slot/8]),
      .derotated_last(group_derotated_last[slot/8]),
      .hold_pending(hold_pending[slot]),
      .hold_i(hold_i[slot]),
      .hold_q(hold_q[slot]),
      .segment_end(segment_end[slot]),
      .hold_taken(hold_taken[slot]),
      .metric_write(metric_write[slot]),
      .metric_first(metric_first[slot/8]),
      .metric_data(metric_data[slot/8]),
      .metric(metric[slot]),
      .candidate(candidate[slot])
    );
  end

  // Squarer lanes, one per group of eight slots
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      visit_q <= 3'd0;
    end else begin
      visit_q <= visit_q + 3'd1;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    acq_tile_lane u_lane (
      .clk(clk_core),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .visit(visit_q),
      .hold_pending(hold_pending[8*lane +: 8]),
      .hold_first(group_hold_first[lane]),
      .hold_i(hold_i[8*lane +: 8]),
      .hold_q(hold_q[8*lane +: 8]),
      .hold_taken(hold_taken[8*lane +: 8]),
      .metric(metric[8*lane +: 8]),
      .metric_write(metric_write[8*lane +: 8]),
      .metric_first(metric_first[lane]),
      .metric_data(metric_data[lane])
    );
  end

  // Sample every slot into the group trees in one cycle
  logic [LANES-1:0]                  group_valid;
  logic [LANES-1:0][METRIC_BITS-1:0] group_metric;
  logic [LANES-1:0][INDEX_BITS-1:0]  group_index;

  for (genvar group = 0; group < LANES; group++) begin : g_lane_best
    logic [7:0][INDEX_BITS-1:0] slot_index;

    for (genvar member = 0; member < 8; member++) begin : g_member
      assign slot_index[member] = INDEX_BITS'(8*group + member);
    end

    acq_tile_best #(
      .ENTRIES(8),
      .INDEX_BITS(INDEX_BITS)
    ) u_best (
      .clk(clk_core),
      .gated_clk(tile_clk),
      .rst_n(rst_n),
      .entry_valid(sample_now ? candidate[8*group +: 8] : 8'd0),
      .entry_metric(metric[8*group +: 8]),
      .entry_index(slot_index),
      .best_valid(group_valid[group]),
      .best_metric(group_metric[group]),
      .best_index(group_index[group])
    );
  end

  // Hold what the report needs from the sampled pass
  logic [LANES-1:0]      sample_b_q;
  logic [HYP_BITS-1:0]   sample_base_q [2];
  logic                  sample_trace_q;
  logic [CFG_BITS-1:0]   report_config_q [2];
  logic [SCALE_BITS-1:0] report_scale_q [2];

  always_ff @(posedge tile_clk) begin
    if (sample_now) begin
      sample_b_q <= group_set_b;
      sample_trace_q <= applied_trace_q;
    end
  end

  // Pick the best slot of each set
  logic [1:0]                   set_valid;
  logic [1:0][METRIC_BITS-1:0]  set_metric;
  logic [1:0][INDEX_BITS-1:0]   set_index;
  logic                         report_valid_q [2];
  logic [METRIC_BITS-1:0]       report_metric_q [2];
  logic [HYP_BITS-1:0]          report_hypothesis_q [2];

  for (genvar set = 0; set < 2; set++) begin : g_set_best
    logic [SET_ENTRIES-1:0]                  entry_valid;
    logic [SET_ENTRIES-1:0][METRIC_BITS-1:0] entry_metric;
    logic [SET_ENTRIES-1:0][INDEX_BITS-1:0]  entry_index;

    for (genvar entry = 0; entry < SET_ENTRIES; entry++) begin : g_entry
      if (entry < LANES) begin : g_used
        assign entry_valid[entry] = group_valid[entry] && (sample_b_q[entry] == (set == 1));
        assign entry_metric[entry] = group_metric[entry];
        assign entry_index[entry] = group_index[entry];
      end else begin : g_empty
        assign entry_valid[entry] = 1'b0;
        assign entry_metric[entry] = '0;
        assign entry_index[entry] = '0;
      end
    end

    acq_tile_best #(
      .ENTRIES(SET_ENTRIES),
      .INDEX_BITS(INDEX_BITS)
    ) u_best (
      .clk(clk_core),
      .gated_clk(tile_clk),
      .rst_n(rst_n),
      .entry_valid(entry_valid),
      .entry_metric(entry_metric),
      .entry_index(entry_index),
      .best_valid(set_valid[set]),
      .best_metric(set_metric[set]),
      .best_index(set_index[set])
    );

    // Capture the report word
    always_ff @(posedge tile_clk) begin
      if (sample_now) begin
        sample_base_q[set] <= applied_base_q[set];
        report_config_q[set] <= applied_config_q[set];
        report_scale_q[set] <= applied_scale_q[set];
      end
      if (final_now) begin
        report_metric_q[set] <= set_metric[set];
        report_hypothesis_q[set] <= sample_base_q[set] + HYP_BITS'(set_index[set]);
      end
    end

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        report_valid_q[set] <= 1'b0;
      end else if (final_now) begin
        report_valid_q[set] <= set_valid[set];
      end
    end
  end

  // Assemble the report words
  logic [1:0][REP_BITS-1:0] report_word;
  logic [REP_BITS-1:0]      trace_word;

  for (genvar set = 0; set < 2; set++) begin : g_report_word
    always_comb begin
      report_word[set] = '0;
      report_word[set][RP_METRIC +: METRIC_BITS] = report_metric_q[set];
      report_word[set][RP_HYP +: HYP_BITS] = report_hypothesis_q[set];
      report_word[set][RP_CFG +: CFG_BITS] = report_config_q[set];
      report_word[set][RP_SCALE +: SCALE_BITS] = report_scale_q[set];
    end
  end

  always_comb begin
    trace_word = '0;
    trace_word[RP_SUM_I +: SUM_BITS] = hold_i[0];
    trace_word[RP_SUM_Q +: SUM_BITS] = hold_q[0];
  end

  // Send each set in the tile's own report cycle
  logic [6:0] report_a_count;
  logic       send_a;
  logic       send_b;
  logic       trace_event_q;

  assign report_a_count = 7'(REPORT_COUNT - 1) + {1'b0, tile_id, 3'd0} + {5'd0, tile_id[2:1]};
  assign send_a = (count_q == report_a_count) && report_valid_q[0] && !sample_trace_q;
  assign send_b = (count_q == report_a_count + 7'(SET_B_DELAY)) && report_valid_q[1] && !sample_trace_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      trace_event_q <= 1'b0;
    end else begin
      trace_event_q <= applied_trace_q && segment_end[0];
    end
  end

  // Drive the report port
  logic                rep_valid_q;
  logic                rep_kind_q;
  logic [REP_BITS-1:0] rep_data_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      rep_valid_q <= 1'b0;
      rep_kind_q <= 1'b0;
      rep_data_q <= '0;
    end else if (trace_event_q) begin
      rep_valid_q <= 1'b1;
      rep_kind_q <= 1'b1;
      rep_data_q <= trace_word;
    end else if (send_a) begin
      rep_valid_q <= 1'b1;
      rep_kind_q <= 1'b0;
      rep_data_q <= report_word[0];
    end else if (send_b) begin
      rep_valid_q <= 1'b1;
      rep_kind_q <= 1'b0;
      rep_data_q <= report_word[1];
    end else begin
      rep_valid_q <= 1'b0;
      rep_kind_q <= 1'b0;
      rep_data_q <= '0;
    end
  end

  assign rep_valid = rep_valid_q;
  assign rep_kind = rep_kind_q;
  assign rep_data = rep_data_q;

  // Tie off scan until stitching
  assign scan_out = '0;

endmodule
