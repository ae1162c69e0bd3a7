// Sequential multiply and accumulate
module acq_fit_mac #(
  parameter int WIDTH = 45,
  parameter int MULTIPLIER_BITS = 17
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       start,
  input  logic                       accumulate,
  input  logic                       subtract,
  input  logic signed [WIDTH-1:0]    multiplicand,
  input  logic [MULTIPLIER_BITS-1:0] multiplier,
  output logic                       busy,
  output logic signed [WIDTH-1:0]    result
);

  logic [WIDTH-1:0] addend;
  logic subtract_q;
  logic [MULTIPLIER_BITS-1:0] bits_left;

  // Run until no multiplier bit is left
  assign busy = (bits_left != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bits_left <= '0;
    end else if (start) begin
      bits_left <= multiplier;
    end else begin
      bits_left <= bits_left >> 1;
    end
  end

  // Add or subtract the shifted multiplicand
  logic [WIDTH-1:0] sum;

  assign sum = subtract_q ? result - addend : result + addend;

  // Shift the multiplicand, and add it for every set multiplier bit
  always_ff @(posedge clk) begin
    if (start) begin
      addend <= multiplicand;
      subtract_q <= subtract;
    end else begin
      addend <= addend << 1;
    end
  end

  always_ff @(posedge clk) begin
    if (start && !accumulate) begin
      result <= '0;
    end else if (!start && bits_left[0]) begin
      result <= sum;
    end
  end

endmodule
