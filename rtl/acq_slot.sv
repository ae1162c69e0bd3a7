// Correlator slot
module acq_slot
  import acq_pkg::*;
#(
  parameter int INDEX = 0,
  parameter int PAIR_BITS = SYMBOL_BITS + 4
) (
  input  logic                                  clk,
  input  logic                                  pilot_clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // Load and apply
  input  logic                                  load,
  input  logic [3:0]                            load_base_phase,
  input  logic [5:0]                            load_first,
  input  logic [6:0]                            load_end,
  input  logic                                  apply,

  // Steering of the slot's group
  input  logic [63:0]                           pattern,
  input  logic                                  steer_valid,
  input  logic [PAIR_BITS-1:0]                  pair,
  input  logic                                  steer_first,
  input  logic                                  derotated_valid,
  input  logic                                  derotated_last,

  // Holding register towards the squarer lane
  output logic                                  hold_pending,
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
  logic [3:0] load_phase;
  logic       load_active;

  assign load_phase = load_base_phase + 4'(INDEX);
  assign load_active = (7'(INDEX) >= {1'b0, load_first}) && (7'(INDEX) < load_end);

  // Take the active bit of the next pass
  logic active_next_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_next_q <= 1'b0;
    end else if (load) begin
      active_next_q <= load_active;
    end
  end

  // Step the pattern phase with every pilot of the group
  logic [3:0] pilot_index_q;
  logic [3:0] pilot_signs_q;

  always_ff @(posedge pilot_clk) begin
    if (load) begin
      pilot_index_q <= load_phase;
    end else begin
      pilot_index_q <= pilot_index_q + 4'd1;
    end
    pilot_signs_q <= pattern[pilot_index_q*4 +: 4];
  end

  // Derotate by the conjugate pilot
  localparam int PART_BITS = PAIR_BITS / 4;

  logic signed [PART_BITS-1:0] sum_x;
  logic signed [PART_BITS-1:0] difference_x;
  logic signed [PART_BITS-1:0] sum_y;
  logic signed [PART_BITS-1:0] difference_y;

  assign sum_x = pair[0 +: PART_BITS];
  assign difference_x = pair[PART_BITS +: PART_BITS];
  assign sum_y = pair[2*PART_BITS +: PART_BITS];
  assign difference_y = pair[3*PART_BITS +: PART_BITS];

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

  // Register the derotated pilot of an active slot. Each slot keeps its own copy of the group's
  // first-pilot flag, because the flag selects every accumulator bit in the one-cycle accumulate
  // stage.
  logic                         derotated_clk;
  logic signed [DEROT_BITS-1:0] derotated_i_q;
  logic signed [DEROT_BITS-1:0] derotated_q_q;
  logic                         derotated_first_q;
  logic                         active_q;

  acq_clock_gate u_gate_derotated (
    .clk(clk),
    .enable(steer_valid && active_q),
    .force_open(!rst_n),
    .scan_en(scan_en),
    .gated_clk(derotated_clk)
  );

  always_ff @(posedge derotated_clk) begin
    derotated_i_q <= derotated_i;
    derotated_q_q <= derotated_q;
    derotated_first_q <= steer_first;
  end

  // Accumulate the segment
  logic                       segment_clk;
  logic                       hold_clk;
  logic signed [SUM_BITS-1:0] seg_i_q;
  logic signed [SUM_BITS-1:0] seg_q_q;
  logic signed [SUM_BITS-1:0] hold_i_q;
  logic signed [SUM_BITS-1:0] hold_q_q;
  logic                       hold_pending_q;

  logic                       accumulate;
  logic signed [SUM_BITS-1:0] base_i;
  logic signed [SUM_BITS-1:0] base_q;
  logic signed [SUM_BITS-1:0] sum_i;
  logic signed [SUM_BITS-1:0] sum_q;
  logic                       ending;

  assign accumulate = derotated_valid && active_q;
  assign base_i = derotated_first_q ? '0 : seg_i_q;
  assign base_q = derotated_first_q ? '0 : seg_q_q;
  assign sum_i = base_i + SUM_BITS'(derotated_i_q);
  assign sum_q = base_q + SUM_BITS'(derotated_q_q);
  assign ending = accumulate && derotated_last;

  acq_clock_gate u_gate_segment (
    .clk(clk),
    .enable(accumulate),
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
`ifndef SYNTHESIS
  // Arm the check at the first reset that reaches the slot. rst_n is itself a staged flop, so before
  // that it can read high over flops that hold any value.
  bit check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_armed <= 1'b1;
    end else if (check_armed) begin
      assert (!(ending && hold_pending_q && !hold_taken));
    end
  end
`endif

  assign hold_pending = hold_pending_q;
  assign hold_i = hold_i_q;
  assign hold_q = hold_q_q;
  assign segment_end = ending;

  // Keep the metric and its flags. The active bit of the pass also gates the slot's pipeline, which
  // holds no pilot of another pass when the bit changes on the next pass's first replay beat.
  logic                   metric_clk;
  logic [METRIC_BITS-1:0] metric_q;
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
