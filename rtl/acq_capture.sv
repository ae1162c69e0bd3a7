// Tap capture
module acq_capture
  import acq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 capture_open,
  input  logic                                 tap_valid,
  input  logic [TAP_SYMBOLS*SYMBOL_BITS-1:0]   tap_data,
  output logic                                 beat_valid,
  output logic [5:0][TAP_SYMBOLS*4-1:0]        plane_data
);

  // The valid flop has no reset, so that nothing sits between the pin and the
  // flop. Every flop that uses it is reset.
  always_ff @(posedge clk) begin
    beat_valid <= tap_valid;
  end

  // Capture one bit plane per gate, beside its SRAM
  for (genvar plane = 0; plane < 6; plane++) begin : g_plane
    logic                        plane_clock;
    logic [TAP_SYMBOLS*4-1:0]    plane_q;

    acq_clock_gate u_gate (
      .clk(clk),
      .enable(capture_open),
      .force_open(!rst_n),
      .scan_en(scan_en),
      .gated_clk(plane_clock)
    );

    // Word bit 4s+k is bit b of field k of symbol s
    always_ff @(posedge plane_clock) begin
      for (int field = 0; field < TAP_SYMBOLS * 4; field++) begin
        plane_q[field] <= tap_data[6 * field + plane];
      end
    end

    assign plane_data[plane] = plane_q;
  end

endmodule
