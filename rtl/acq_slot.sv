// Correlator slot
module acq_slot
  import acq_pkg::*;
#(
  parameter int INDEX = 0,
  parameter int PAIR_BITS = SYMBOL_BITS + 4
) (
  input  logic                                  clk,
  input  logic                                  steer_clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // Replay beat
  input  logic                                  feed_valid,
  input  logic [FEED_SYMBOLS*PAIR_BITS-1:0]     feed_pairs,

  // Parameters of the slot's group
  input  logic [7:0]                            period_less_8,
  input  logic [3:0]                            length_less_1,
  input  logic [63:0]                           pattern,

  // Load and apply
  input  logic                                  load,
  input  logic [HYP_BITS-1:0]                   load_base,
  input  logic [5:0]                            load_first,
  input  logic [6:0]                            load_end,
  input  logic [6:0]                            load_segments,
  input  logic                                  apply,

  // Holding register towards the squarer lane
  output logic                                  hold_pending,
  output logic                                  hold_first,
  output logic [SUM_BITS-1:0]                   hold_i,
  output logic [SUM_BITS-1:0]                   hold_q,
  output logic                                  segment_end,
  input  logic                                  hold_taken,

  // Metric port from the squarer lane
  input  logic                                  metric_write,
  input  logic                                  metric_first,
  input  logic [METRIC_BITS-1:0]                metric_data,
  output logic [METRIC_BITS-1:0]                metric,
  output logic                                  candidate
);

  // Load values of this slot
  logic [HYP_BITS-1:0] load_hypothesis;
  logic                load_active;

  assign load_hypothesis = load_base + HYP_BITS'(INDEX);
  assign load_active = (7'(INDEX) >= {1'b0, load_first}) && (7'(INDEX) < load_end);

  // Steering state
  logic [7:0] countdown_q;
  logic [3:0] pilot_index_q;
  logic [3:0] pilot_count_q;
  logic [6:0] segments_left_q;
  logic       first_segment_q;
  logic       active_next_q;

  logic in_beat;
  logic hit;
  logic segment_last;

  assign in_beat = countdown_q[7:3] == 5'd0;
  assign hit = feed_valid && in_beat && active_next_q && (segments_left_q != 7'd0);
  assign segment_last = pilot_count_q == length_less_1;

  // Count down to the next pilot on every beat
  always_ff @(posedge steer_clk) begin
    if (load) begin
      countdown_q <= load_hypothesis[11:4];
    end else if (in_beat) begin
      countdown_q <= period_less_8 + {5'd0, countdown_q[2:0]};
    end else begin
      countdown_q <= {countdown_q[7:3] - 5'd1, countdown_q[2:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_next_q <= 1'b0;
    end else if (load) begin
      active_next_q <= load_active;
    end
  end

  // Gate the pilot registers
  logic pilot_clk;

  acq_clock_gate u_gate_pilot (
    .clk(clk),
    .enable(load || hit),
    .force_open(!rst_n),
    .scan_en(scan_en),
    .gated_clk(pilot_clk)
  );

  // Count pilots and segments
  always_ff @(posedge pilot_clk) begin
    if (load) begin
      pilot_index_q <= load_hypothesis[3:0];
      pilot_count_q <= 4'd0;
      segments_left_q <= load_segments;
      first_segment_q <= 1'b1;
    end else begin
      pilot_index_q <= pilot_index_q + 4'd1;
      if (segment_last) begin
        pilot_count_q <= 4'd0;
        segments_left_q <= segments_left_q - 7'd1;
        first_segment_q <= 1'b0;
      end else begin
        pilot_count_q <= pilot_count_q + 4'd1;
      end
    end
  end

  // Select the pilot symbol from its lane
  logic [7:0]           lane_select;
  logic [PAIR_BITS-1:0] pair;

  assign lane_select = 8'd1 << countdown_q[2:0];

  always_comb begin
    pair = '0;
    for (int lane = 0; lane < FEED_SYMBOLS; lane++) begin
      pair = pair | (feed_pairs[lane*PAIR_BITS +: PAIR_BITS] & {PAIR_BITS{lane_select[lane]}});
    end
  end

  logic [PAIR_BITS-1:0] pair_q;
  logic [3:0]           pilot_signs_q;
  logic                 steer_first_q;
  logic                 steer_last_q;
  logic                 steer_segment_first_q;
  logic                 steer_valid_q;

  always_ff @(posedge pilot_clk) begin
    pair_q <= pair;
    pilot_signs_q <= pattern[pilot_index_q*4 +: 4];
    steer_first_q <= pilot_count_q == 4'd0;
    steer_last_q <= segment_last;
    steer_segment_first_q <= first_segment_q;
  end

  // Derotate by the conjugate pilot
  localparam int PART_BITS = PAIR_BITS / 4;

  logic signed [PART_BITS-1:0] sum_x;
  logic signed [PART_BITS-1:0] difference_x;
  logic signed [PART_BITS-1:0] sum_y;
  logic signed [PART_BITS-1:0] difference_y;

  assign sum_x = pair_q[0 +: PART_BITS];
  assign difference_x = pair_q[PART_BITS +: PART_BITS];
  assign sum_y = pair_q[2*PART_BITS +: PART_BITS];
  assign difference_y = pair_q[3*PART_BITS +: PART_BITS];

  // A pilot of signs a and b turns a polarization into a(I + Q) and -b(I - Q), or into a(I - Q) and
  // -b(I + Q) when a and b differ
  logic                        swap_x;
  logic                        swap_y;
  logic signed [PART_BITS-1:0] real_x;
  logic signed [PART_BITS-1:0] imaginary_x;
  logic signed [PART_BITS-1:0] real_y;
  logic signed [PART_BITS-1:0] imaginary_y;

  assign swap_x = pilot_signs_q[0] ^ pilot_signs_q[1];
  assign swap_y = pilot_signs_q[2] ^ pilot_signs_q[3];
  assign real_x = swap_x ? difference_x : sum_x;
  assign imaginary_x = swap_x ? sum_x : difference_x;
  assign real_y = swap_y ? difference_y : sum_y;
  assign imaginary_y = swap_y ? sum_y : difference_y;

  // Add the polarizations relative to the sign of X, then apply that sign
  logic                         opposite_i;
  logic                         opposite_q;
  logic signed [DEROT_BITS-2:0] relative_i;
  logic signed [DEROT_BITS-2:0] relative_q;
  logic signed [DEROT_BITS-1:0] derotated_i;
  logic signed [DEROT_BITS-1:0] derotated_q;

  assign opposite_i = pilot_signs_q[0] ^ pilot_signs_q[2];
  assign opposite_q = pilot_signs_q[1] ^ pilot_signs_q[3];
  assign relative_i = (DEROT_BITS-1)'(real_x) + ((DEROT_BITS-1)'(real_y) ^ {(DEROT_BITS-1){opposite_i}}) + (DEROT_BITS-1)'(opposite_i);
  assign relative_q = (DEROT_BITS-1)'(imaginary_x) + ((DEROT_BITS-1)'(imaginary_y) ^ {(DEROT_BITS-1){opposite_q}}) + (DEROT_BITS-1)'(opposite_q);
  assign derotated_i = pilot_signs_q[0] ? -DEROT_BITS'(relative_i) : DEROT_BITS'(relative_i);
  assign derotated_q = pilot_signs_q[1] ? DEROT_BITS'(relative_q) : -DEROT_BITS'(relative_q);

  // Register the derotated pilot
  logic                         derotated_clk;
  logic signed [DEROT_BITS-1:0] derotated_i_q;
  logic signed [DEROT_BITS-1:0] derotated_q_q;
  logic                         derotated_first_q;
  logic                         derotated_last_q;
  logic                         derotated_segment_first_q;
  logic                         derotated_valid_q;

  acq_clock_gate u_gate_derotated (
    .clk(clk),
    .enable(steer_valid_q),
    .force_open(!rst_n),
    .scan_en(scan_en),
    .gated_clk(derotated_clk)
  );

  always_ff @(posedge derotated_clk) begin
    derotated_i_q <= derotated_i;
    derotated_q_q <= derotated_q;
    derotated_first_q <= steer_first_q;
    derotated_last_q <= steer_last_q;
    derotated_segment_first_q <= steer_segment_first_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steer_valid_q <= 1'b0;
      derotated_valid_q <= 1'b0;
    end else begin
      steer_valid_q <= hit;
      derotated_valid_q <= steer_valid_q;
    end
  end

  // Accumulate the segment
  logic                       segment_clk;
  logic                       hold_clk;
  logic signed [SUM_BITS-1:0] seg_i_q;
  logic signed [SUM_BITS-1:0] seg_q_q;
  logic signed [SUM_BITS-1:0] hold_i_q;
  logic signed [SUM_BITS-1:0] hold_q_q;
  logic                       hold_first_q;
  logic                       hold_pending_q;

  logic signed [SUM_BITS-1:0] base_i;
  logic signed [SUM_BITS-1:0] base_q;
  logic signed [SUM_BITS-1:0] sum_i;
  logic signed [SUM_BITS-1:0] sum_q;
  logic                       ending;

  assign base_i = derotated_first_q ? '0 : seg_i_q;
  assign base_q = derotated_first_q ? '0 : seg_q_q;
  assign sum_i = base_i + SUM_BITS'(derotated_i_q);
  assign sum_q = base_q + SUM_BITS'(derotated_q_q);
  assign ending = derotated_valid_q && derotated_last_q;

  acq_clock_gate u_gate_segment (
    .clk(clk),
    .enable(derotated_valid_q),
    .force_open(!rst_n),
    .scan_en(scan_en),
    .gated_clk(segment_clk)
  );

  acq_clock_gate u_gate_hold (
    .clk(clk),
    .enable(ending),
    .force_open(!rst_n),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge segment_clk) begin
    seg_i_q <= sum_i;
    seg_q_q <= sum_q;
  end

  always_ff @(posedge hold_clk) begin
    hold_i_q <= sum_i;
    hold_q_q <= sum_q;
    hold_first_q <= derotated_segment_first_q;
  end

  // Hand the segment to the lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_pending_q <= 1'b0;
    end else if (ending) begin
      hold_pending_q <= 1'b1;
    end else if (hold_taken) begin
      hold_pending_q <= 1'b0;
    end
  end

  // Check that the lane reads each holding register before the next segment end, which comes eight
  // or more cycles later
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(ending && hold_pending_q && !hold_taken));
    end
  end

  assign hold_pending = hold_pending_q;
  assign hold_first = hold_first_q;
  assign hold_i = hold_i_q;
  assign hold_q = hold_q_q;
  assign segment_end = ending;

  // Keep the metric and its flags
  logic                   metric_clk;
  logic [METRIC_BITS-1:0] metric_q;
  logic                   active_q;
  logic                   scored_q;

  acq_clock_gate u_gate_metric (
    .clk(clk),
    .enable(metric_write),
    .force_open(!rst_n),
    .scan_en(scan_en),
    .gated_clk(metric_clk)
  );

  always_ff @(posedge metric_clk) begin
    metric_q <= metric_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      scored_q <= 1'b0;
    end else if (apply) begin
      active_q <= active_next_q;
      scored_q <= 1'b0;
    end else if (metric_write && metric_first) begin
      scored_q <= 1'b1;
    end
  end

  assign metric = metric_q;
  assign candidate = active_q && scored_q;

endmodule
