// Squarer lane of eight slots
module acq_tile_lane
  import acq_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [2:0]                        visit,

  // Holding registers of the eight slots
  input  logic [7:0]                        hold_pending,
  input  logic                              hold_first,
  input  logic [7:0][SUM_BITS-1:0]          hold_i,
  input  logic [7:0][SUM_BITS-1:0]          hold_q,
  output logic [7:0]                        hold_taken,

  // Metric read and write-back
  input  logic [7:0][METRIC_BITS-1:0]       metric,
  output logic [7:0]                        metric_write,
  output logic                              metric_first,
  output logic [METRIC_BITS-1:0]            metric_data
);

  localparam int MAGNITUDE_BITS = SUM_BITS - 1;
  localparam int HALF_BITS = MAGNITUDE_BITS / 2;
  localparam int SQUARE_BITS = 2 * MAGNITUDE_BITS;

  // Visit one slot per cycle
  logic                      take;
  logic [SUM_BITS-1:0]       visit_i;
  logic [SUM_BITS-1:0]       visit_q;
  logic [MAGNITUDE_BITS-1:0] magnitude_i;
  logic [MAGNITUDE_BITS-1:0] magnitude_q;

  assign take = hold_pending[visit];
  assign hold_taken = hold_pending & (8'd1 << visit);
  assign visit_i = hold_i[visit];
  assign visit_q = hold_q[visit];

  // Take magnitudes, which fit 12 bits because a segment sum lies in [-2048, 2048]
  assign magnitude_i = visit_i[SUM_BITS-1] ? MAGNITUDE_BITS'(-visit_i) : visit_i[MAGNITUDE_BITS-1:0];
  assign magnitude_q = visit_q[SUM_BITS-1] ? MAGNITUDE_BITS'(-visit_q) : visit_q[MAGNITUDE_BITS-1:0];

  // Register the visited slot
  logic                      visit_valid_q;
  logic [2:0]                visit_slot_q;
  logic                      visit_first_q;
  logic [MAGNITUDE_BITS-1:0] magnitude_i_q;
  logic [MAGNITUDE_BITS-1:0] magnitude_q_q;
  logic                      visit_clk;

  acq_clock_gate u_gate_visit (
    .clk(clk),
    .enable(take),
    .force_open(!rst_n),
    .scan_en(scan_en),
    .gated_clk(visit_clk)
  );

  always_ff @(posedge visit_clk) begin
    visit_slot_q <= visit;
    visit_first_q <= hold_first;
    magnitude_i_q <= magnitude_i;
    magnitude_q_q <= magnitude_q;
  end

  // Square each magnitude from its 6-bit halves h and l as 4096 h^2 + 128 h l + l^2
  logic [HALF_BITS-1:0] high_i;
  logic [HALF_BITS-1:0] low_i;
  logic [HALF_BITS-1:0] high_q;
  logic [HALF_BITS-1:0] low_q;

  assign high_i = magnitude_i_q[MAGNITUDE_BITS-1:HALF_BITS];
  assign low_i = magnitude_i_q[HALF_BITS-1:0];
  assign high_q = magnitude_q_q[MAGNITUDE_BITS-1:HALF_BITS];
  assign low_q = magnitude_q_q[HALF_BITS-1:0];

  logic                   partial_valid_q;
  logic [2:0]             partial_slot_q;
  logic                   partial_first_q;
  logic [2*HALF_BITS-1:0] high_high_i_q;
  logic [2*HALF_BITS-1:0] high_low_i_q;
  logic [2*HALF_BITS-1:0] low_low_i_q;
  logic [2*HALF_BITS-1:0] high_high_q_q;
  logic [2*HALF_BITS-1:0] high_low_q_q;
  logic [2*HALF_BITS-1:0] low_low_q_q;
  logic                   partial_clk;

  acq_clock_gate u_gate_partial (
    .clk(clk),
    .enable(visit_valid_q),
    .force_open(!rst_n),
    .scan_en(scan_en),
    .gated_clk(partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_slot_q <= visit_slot_q;
    partial_first_q <= visit_first_q;
    high_high_i_q <= high_i * high_i;
    high_low_i_q <= high_i * low_i;
    low_low_i_q <= low_i * low_i;
    high_high_q_q <= high_q * high_q;
    high_low_q_q <= high_q * low_q;
    low_low_q_q <= low_q * low_q;
  end

  // Add the partial products of each square
  logic [SQUARE_BITS-2:0] square_i;
  logic [SQUARE_BITS-2:0] square_q;

  assign square_i = ((SQUARE_BITS-1)'(high_high_i_q) << (2*HALF_BITS))
                  + ((SQUARE_BITS-1)'(high_low_i_q) << (HALF_BITS+1))
                  + (SQUARE_BITS-1)'(low_low_i_q);
  assign square_q = ((SQUARE_BITS-1)'(high_high_q_q) << (2*HALF_BITS))
                  + ((SQUARE_BITS-1)'(high_low_q_q) << (HALF_BITS+1))
                  + (SQUARE_BITS-1)'(low_low_q_q);

  logic                   squares_clk;
  logic                   squares_valid_q;
  logic [2:0]             squares_slot_q;
  logic                   squares_first_q;
  logic [SQUARE_BITS-2:0] square_i_q;
  logic [SQUARE_BITS-2:0] square_q_q;

  acq_clock_gate u_gate_squares (
    .clk(clk),
    .enable(partial_valid_q),
    .force_open(!rst_n),
    .scan_en(scan_en),
    .gated_clk(squares_clk)
  );

  always_ff @(posedge squares_clk) begin
    squares_slot_q <= partial_slot_q;
    squares_first_q <= partial_first_q;
    square_i_q <= square_i;
    square_q_q <= square_q;
  end

  // Add the two squares and read the old metric, which the first segment of a pass ignores
  logic                   power_clk;
  logic                   power_valid_q;
  logic [2:0]             power_slot_q;
  logic                   power_first_q;
  logic [SQUARE_BITS-1:0] power_q;
  logic [METRIC_BITS-1:0] base_metric_q;

  acq_clock_gate u_gate_power (
    .clk(clk),
    .enable(squares_valid_q),
    .force_open(!rst_n),
    .scan_en(scan_en),
    .gated_clk(power_clk)
  );

  always_ff @(posedge power_clk) begin
    power_slot_q <= squares_slot_q;
    power_q <= SQUARE_BITS'(square_i_q) + SQUARE_BITS'(square_q_q);
    power_first_q <= squares_first_q;
    if (squares_first_q) begin
      base_metric_q <= '0;
    end else begin
      base_metric_q <= metric[squares_slot_q];
    end
  end

  // Split the metric add over two cycles, because a 32-bit add followed by the fan-out to eight
  // slots does not fit in one
  localparam int LOW_BITS = METRIC_BITS / 2;

  logic                            low_clk;
  logic                            low_valid_q;
  logic [2:0]                      low_slot_q;
  logic                            low_first_q;
  logic [LOW_BITS:0]               low_sum_q;
  logic [METRIC_BITS-LOW_BITS-1:0] high_metric_q;
  logic [SQUARE_BITS-LOW_BITS-1:0] high_power_q;

  acq_clock_gate u_gate_low (
    .clk(clk),
    .enable(power_valid_q),
    .force_open(!rst_n),
    .scan_en(scan_en),
    .gated_clk(low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_slot_q <= power_slot_q;
    low_first_q <= power_first_q;
    low_sum_q <= (LOW_BITS+1)'(base_metric_q[LOW_BITS-1:0]) + (LOW_BITS+1)'(power_q[LOW_BITS-1:0]);
    high_metric_q <= base_metric_q[METRIC_BITS-1:LOW_BITS];
    high_power_q <= power_q[SQUARE_BITS-1:LOW_BITS];
  end

  // Write the metric back
  logic [METRIC_BITS-LOW_BITS-1:0] high_sum;

  assign high_sum = high_metric_q + (METRIC_BITS-LOW_BITS)'(high_power_q) + (METRIC_BITS-LOW_BITS)'(low_sum_q[LOW_BITS]);
  assign metric_data = {high_sum, low_sum_q[LOW_BITS-1:0]};
  assign metric_first = low_first_q;
  assign metric_write = low_valid_q ? (8'd1 << low_slot_q) : 8'd0;

  // Valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit_valid_q <= 1'b0;
      partial_valid_q <= 1'b0;
      squares_valid_q <= 1'b0;
      power_valid_q <= 1'b0;
      low_valid_q <= 1'b0;
    end else begin
      visit_valid_q <= take;
      partial_valid_q <= visit_valid_q;
      squares_valid_q <= partial_valid_q;
      power_valid_q <= squares_valid_q;
      low_valid_q <= power_valid_q;
    end
  end

endmodule
