// Sequential divider
module acq_divider #(
  parameter int WIDTH = 48,
  parameter int DIVISOR_WIDTH = WIDTH
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [WIDTH-1:0] dividend,
  input  logic [WIDTH-1:0] divisor,
  output logic             busy,
  output logic             done,
  output logic [WIDTH-1:0] quotient,
  output logic [WIDTH-1:0] remainder
);

  localparam int STEP_BITS = $clog2(WIDTH);

  logic [DIVISOR_WIDTH-1:0] divisor_q;
  logic [DIVISOR_WIDTH-1:0] rest;
  logic [STEP_BITS-1:0] step;
  logic [DIVISOR_WIDTH:0] partial;
  logic [DIVISOR_WIDTH:0] trial;
  logic last_step;

  // Shift in the next dividend bit and try the subtraction
  assign partial = {rest, quotient[WIDTH-1]};
  assign trial = partial - {1'b0, divisor_q};
  assign last_step = (step == STEP_BITS'(WIDTH - 1));

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy & last_step & ~start;
      if (start) begin
        busy <= 1'b1;
      end else if (busy & last_step) begin
        busy <= 1'b0;
      end
    end
  end

  // Restoring iteration, one quotient bit per cycle
  always_ff @(posedge clk) begin
    if (start) begin
      quotient <= dividend;
      rest <= '0;
      divisor_q <= divisor[DIVISOR_WIDTH-1:0];
      step <= '0;
    end else if (busy) begin
      step <= step + 1'b1;
      if (trial[DIVISOR_WIDTH]) begin
        rest <= partial[DIVISOR_WIDTH-1:0];
        quotient <= {quotient[WIDTH-2:0], 1'b0};
      end else begin
        rest <= trial[DIVISOR_WIDTH-1:0];
        quotient <= {quotient[WIDTH-2:0], 1'b1};
      end
    end
  end

  // The remainder is below the divisor, so it fits the divisor width
  assign remainder = WIDTH'(rest);

endmodule
