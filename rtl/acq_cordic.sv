// Segment angle CORDIC
module acq_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        in_valid,
  input  logic [12:0] in_i,
  input  logic [12:0] in_q,
  output logic        out_valid,
  output logic [15:0] out_angle
);

  // Width of y ahead of each step, checked for every pair of 13-bit inputs
  function automatic int y_bits(input int step);
    return (step < 4) ? 20 : 22 - step;
  endfunction

  logic valid_chain [0:16];
  logic zero_chain [0:16];
  logic [19:0] x_chain [0:16];
  logic [19:0] y_chain [0:16];
  logic [19:0] z_chain [0:16];

  logic negative;
  logic signed [19:0] x_start;
  logic signed [19:0] y_start;

  // Scale by 64 and fold the left half plane onto the right
  assign negative = in_i[12];
  assign x_start = {{1{in_i[12]}}, in_i, 6'd0};
  assign y_start = {{1{in_q[12]}}, in_q, 6'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_chain[0] <= 1'b0;
    end else begin
      valid_chain[0] <= in_valid & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    zero_chain[0] <= (in_i == 13'd0) & (in_q == 13'd0);
    x_chain[0] <= negative ? -x_start : x_start;
    y_chain[0] <= negative ? -y_start : y_start;
    z_chain[0] <= negative ? 20'h80000 : 20'h00000;
  end

  // Sixteen vectoring steps
  for (genvar step = 0; step < 16; step++) begin : g_step
    localparam int Y_IN_BITS = y_bits(step);
    localparam int Y_OUT_BITS = y_bits(step + 1);

    logic signed [Y_OUT_BITS-1:0] y_out;

    acq_cordic_stage #(
      .STEP(step),
      .Y_IN_BITS(Y_IN_BITS),
      .Y_OUT_BITS(Y_OUT_BITS)
    ) u_stage (
      .clk(clk),
      .rst_n(rst_n),
      .flush(flush),
      .in_valid(valid_chain[step]),
      .in_zero(zero_chain[step]),
      .in_x(x_chain[step]),
      .in_y(y_chain[step][Y_IN_BITS-1:0]),
      .in_z(z_chain[step]),
      .out_valid(valid_chain[step + 1]),
      .out_zero(zero_chain[step + 1]),
      .out_x(x_chain[step + 1]),
      .out_y(y_out),
      .out_z(z_chain[step + 1])
    );

    assign y_chain[step + 1] = 20'(y_out);
  end

  // Round half to even from 2^-20 to 2^-16 turn
  logic [19:0] z_final;
  logic round_up;

  assign z_final = z_chain[16];
  assign round_up = z_final[3] & (z_final[4] | (z_final[2:0] != 3'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_chain[16] & ~flush;
    end
  end

  // Give a zero sum the angle 0
  always_ff @(posedge clk) begin
    if (zero_chain[16]) begin
      out_angle <= 16'd0;
    end else begin
      out_angle <= z_final[19:4] + {15'd0, round_up};
    end
  end

endmodule
