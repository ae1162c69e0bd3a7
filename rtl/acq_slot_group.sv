// Steering of eight slots
module acq_slot_group
  import acq_pkg::*;
#(
  parameter int GROUP = 0,
  parameter int PAIR_BITS = SYMBOL_BITS + 4
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // Replay beat
  input  logic                                  feed_valid,
  input  logic [FEED_SYMBOLS*PAIR_BITS-1:0]     feed_pairs,

  // Load and apply
  input  logic                                  load,
  input  logic                                  load_b,
  input  logic [HYP_BITS-1:0]                   load_base,
  input  logic [5:0]                            load_first,
  input  logic [6:0]                            load_end,
  input  logic [7:0]                            load_period_less_8,
  input  logic [3:0]                            load_length_less_1,
  input  logic [6:0]                            load_segments,
  input  logic [63:0]                           load_pattern,
  input  logic                                  apply,

  // Steering shared by the slots
  output logic                                  pilot_clk,
  output logic [63:0]                           pattern,
  output logic                                  steer_valid,
  output logic [PAIR_BITS-1:0]                  pair,
  output logic                                  steer_first,
  output logic                                  derotated_valid,
  output logic                                  derotated_last,
  output logic                                  hold_first,
  output logic                                  set_b
);

  // Take one offset for the whole group. A set starts at a multiple of eight slots and of eight
  // hypotheses, unless slot 0 is loaded alone, so the eight slots share the offset of the first.
  logic [7:0] load_offset;
  logic       load_active;

  assign load_offset = 8'((load_base + HYP_BITS'(8*GROUP)) >> 4);
  assign load_active = ({1'b0, load_first} < load_end)
                    && ({1'b0, load_first} < 7'(8*GROUP + 8))
                    && (7'(8*GROUP) < load_end);

  // Gate the group registers
  logic parameter_clk;
  logic steer_clk;

  acq_clock_gate u_gate_parameters (
    .clk(clk),
    .enable(load),
    .force_open(!rst_n),
    .scan_en(scan_en),
    .gated_clk(parameter_clk)
  );

  acq_clock_gate u_gate_steer (
    .clk(clk),
    .enable(load || feed_valid),
    .force_open(!rst_n),
    .scan_en(scan_en),
    .gated_clk(steer_clk)
  );

  // Take the parameters of the group's set at once, because the previous pass has left the steering
  // stage before its loads arrive
  logic [7:0]  period_less_8_q;
  logic [3:0]  length_less_1_q;
  logic [63:0] pattern_q;

  always_ff @(posedge parameter_clk) begin
    period_less_8_q <= load_period_less_8;
    length_less_1_q <= load_length_less_1;
    pattern_q <= load_pattern;
  end

  assign pattern = pattern_q;

  // Steering state
  logic [7:0] countdown_q;
  logic [3:0] pilot_count_q;
  logic [6:0] segments_left_q;
  logic       first_segment_q;
  logic       active_next_q;

  logic in_beat;
  logic hit;
  logic segment_last;

  assign in_beat = countdown_q[7:3] == 5'd0;
  assign hit = feed_valid && in_beat && active_next_q && (segments_left_q != 7'd0);
  assign segment_last = pilot_count_q == length_less_1_q;

  // Count down to the next pilot on every beat
  always_ff @(posedge steer_clk) begin
    if (load) begin
      countdown_q <= load_offset;
    end else if (in_beat) begin
      countdown_q <= period_less_8_q + {5'd0, countdown_q[2:0]};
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

  // Gate the pilot registers of the group and its slots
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
      pilot_count_q <= 4'd0;
      segments_left_q <= load_segments;
      first_segment_q <= 1'b1;
    end else if (segment_last) begin
      pilot_count_q <= 4'd0;
      segments_left_q <= segments_left_q - 7'd1;
      first_segment_q <= 1'b0;
    end else begin
      pilot_count_q <= pilot_count_q + 4'd1;
    end
  end

  // Select the pilot symbol from its lane
  logic [7:0]           lane_select;
  logic [PAIR_BITS-1:0] lane_pair;

  assign lane_select = 8'd1 << countdown_q[2:0];

  always_comb begin
    lane_pair = '0;
    for (int lane = 0; lane < FEED_SYMBOLS; lane++) begin
      lane_pair = lane_pair | (feed_pairs[lane*PAIR_BITS +: PAIR_BITS] & {PAIR_BITS{lane_select[lane]}});
    end
  end

  logic [PAIR_BITS-1:0] pair_q;
  logic                 steer_first_q;
  logic                 steer_last_q;
  logic                 steer_segment_first_q;
  logic                 steer_valid_q;

  always_ff @(posedge pilot_clk) begin
    pair_q <= lane_pair;
    steer_first_q <= pilot_count_q == 4'd0;
    steer_last_q <= segment_last;
    steer_segment_first_q <= first_segment_q;
  end

  // Follow the pilot through the derotation
  logic derotated_clk;
  logic derotated_last_q;
  logic derotated_segment_first_q;
  logic derotated_valid_q;

  acq_clock_gate u_gate_derotated (
    .clk(clk),
    .enable(steer_valid_q),
    .force_open(!rst_n),
    .scan_en(scan_en),
    .gated_clk(derotated_clk)
  );

  always_ff @(posedge derotated_clk) begin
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

  // Flag the first segment of the pass in the holding registers. The lane reads every holding
  // register of the group before the next segment end, so one flag serves all eight.
  logic hold_first_q;

  always_ff @(posedge clk) begin
    if (derotated_valid_q && derotated_last_q) begin
      hold_first_q <= derotated_segment_first_q;
    end
  end

  // Keep the set of the group until the next replay beat, after the sample
  logic set_b_next_q;
  logic set_b_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_b_next_q <= 1'b0;
      set_b_q <= 1'b0;
    end else begin
      if (load) begin
        set_b_next_q <= load_b;
      end
      if (apply) begin
        set_b_q <= set_b_next_q;
      end
    end
  end

  assign steer_valid = steer_valid_q;
  assign pair = pair_q;
  assign steer_first = steer_first_q;
  assign derotated_valid = derotated_valid_q;
  assign derotated_last = derotated_last_q;
  assign hold_first = hold_first_q;
  assign set_b = set_b_q;

endmodule
