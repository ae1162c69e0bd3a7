// CORDIC vectoring stage
module acq_cordic_stage #(
  parameter int STEP = 0,
  parameter int Y_IN_BITS = 20,
  parameter int Y_OUT_BITS = 20
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         flush,
  input  logic                         in_valid,
  input  logic                         in_zero,
  input  logic [19:0]                  in_x,
  input  logic signed [Y_IN_BITS-1:0]  in_y,
  input  logic [19:0]                  in_z,
  output logic                         out_valid,
  output logic                         out_zero,
  output logic [19:0]                  out_x,
  output logic signed [Y_OUT_BITS-1:0] out_y,
  output logic [19:0]                  out_z
);

  // Step angles, round(2^20 * atan(2^-i) / (2 pi))
  function automatic logic [19:0] step_angle(input int index);
    case (index)
      0: return 20'd131072;
      1: return 20'd77376;
      2: return 20'd40884;
      3: return 20'd20753;
      4: return 20'd10417;
      5: return 20'd5213;
      6: return 20'd2607;
      7: return 20'd1304;
      8: return 20'd652;
      9: return 20'd326;
      10: return 20'd163;
      11: return 20'd81;
      12: return 20'd41;
      13: return 20'd20;
      14: return 20'd10;
      default: return 20'd5;
    endcase
  endfunction

  localparam logic [19:0] ANGLE_UP = step_angle(STEP);
  localparam logic [19:0] ANGLE_DOWN = 20'(-step_angle(STEP));

  logic signed [20:0] y_wide;
  logic signed [20:0] y_shifted;
  logic [19:0] x_shifted;
  logic rotate_down;
  logic [19:0] x_next;
  logic [Y_OUT_BITS-1:0] y_next;
  logic [19:0] z_next;

  // Shift both coordinates, arithmetic for y
  assign y_wide = 21'(in_y);
  assign y_shifted = y_wide >>> STEP;
  assign x_shifted = in_x >> STEP;
  assign rotate_down = ~in_y[Y_IN_BITS-1];

  // Rotate towards y = 0
  assign x_next = rotate_down ? in_x + y_shifted[19:0] : in_x - y_shifted[19:0];
  assign z_next = in_z + (rotate_down ? ANGLE_UP : ANGLE_DOWN);

  // Keep only the low Y_OUT_BITS of y, because the narrowed y always fits
  assign y_next = rotate_down ? in_y[Y_OUT_BITS-1:0] - x_shifted[Y_OUT_BITS-1:0] : in_y[Y_OUT_BITS-1:0] + x_shifted[Y_OUT_BITS-1:0];

  // Valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid & ~flush;
    end
  end

  // Data
  always_ff @(posedge clk) begin
    out_zero <= in_zero;
    out_x <= x_next;
    out_y <= y_next;
    out_z <= z_next;
  end

endmodule
