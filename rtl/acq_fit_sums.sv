// Unwrap and fit sums
module acq_fit_sums (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic [6:0]         segments,
  input  logic               angle_valid,
  input  logic [15:0]        angle,
  output logic               complete,
  output logic [10:0]        sum_x,
  output logic [15:0]        sum_x_prefix,
  output logic signed [27:0] sum_y,
  output logic signed [31:0] sum_y_prefix
);

  logic [6:0] taken;
  logic [15:0] last_angle;
  logic delta_valid;
  logic delta_first;
  logic [15:0] delta;
  logic unwrapped_valid;
  logic signed [21:0] unwrapped;
  logic [6:0] index;

  // Take the first n angles of the fit replay
  logic accept;

  assign accept = angle_valid & (taken != segments);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      taken <= '0;
      delta_valid <= 1'b0;
    end else begin
      delta_valid <= accept;
      if (accept) begin
        taken <= taken + 1'b1;
      end
    end
  end

  // Difference to the previous angle, modulo one turn
  always_ff @(posedge clk) begin
    if (accept) begin
      last_angle <= angle;
    end
  end

  always_ff @(posedge clk) begin
    delta_first <= (taken == 7'd0);
    if (taken == 7'd0) begin
      delta <= angle;
    end else begin
      delta <= angle - last_angle;
    end
  end

  // Unwrapped angle
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      unwrapped_valid <= 1'b0;
    end else begin
      unwrapped_valid <= delta_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (delta_valid) begin
      if (delta_first) begin
        unwrapped <= 22'(signed'(delta));
      end else begin
        unwrapped <= unwrapped + 22'(signed'(delta));
      end
    end
  end

  // Running sums, with each prefix sum taken before the new term
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      index <= '0;
      sum_x <= '0;
      sum_x_prefix <= '0;
      sum_y <= '0;
      sum_y_prefix <= '0;
    end else if (unwrapped_valid) begin
      index <= index + 1'b1;
      sum_x <= sum_x + 11'(index);
      sum_x_prefix <= sum_x_prefix + 16'(sum_x);
      sum_y <= sum_y + 28'(unwrapped);
      sum_y_prefix <= sum_y_prefix + 32'(sum_y);
    end
  end

  assign complete = (index == segments);

endmodule
