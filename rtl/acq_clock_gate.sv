// Clock gate wrapper
module acq_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic force_open,
  input  logic scan_en,
  output logic gated_clk
);

  // Open the gate during reset so that synchronous resets see edges
  logic open_request;
  assign open_request = enable | force_open;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(open_request),
    .SE(scan_en),
    .GCLK(gated_clk)
  );

endmodule
