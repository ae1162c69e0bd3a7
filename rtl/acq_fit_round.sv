// Round half to even after division
module acq_fit_round #(
  parameter int WIDTH = 44
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             negative,
  input  logic [WIDTH-1:0] quotient,
  input  logic [WIDTH-1:0] remainder,
  output logic             done,
  output logic [15:0]      value
);

  logic rounding;
  logic round_up;
  logic negative_q;

  // The dividend was doubled, so quotient bit 0 is the half and a zero remainder marks a tie
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rounding <= 1'b0;
      done <= 1'b0;
    end else begin
      rounding <= start;
      done <= rounding;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      round_up <= quotient[0] & ((remainder != '0) | quotient[1]);
      negative_q <= negative;
    end
  end

  // Apply the sign to the low 16 bits
  logic [WIDTH-2:0] whole;
  logic [15:0] magnitude;
  logic [15:0] rounded;

  assign whole = quotient[WIDTH-1:1];
  assign magnitude = whole[15:0] + {15'd0, round_up};
  assign rounded = negative_q ? -magnitude : magnitude;

  // Frequency needs no saturation, because the slope is an average of steps within one half turn and P * L is at least 64
  always_ff @(posedge clk) begin
    if (rounding) begin
      value <= rounded;
    end
  end

endmodule
