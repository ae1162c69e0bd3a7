// Replay feeder
module acq_feeder (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Beat at the SRAM pins
  input  logic                read_strobe,
  input  logic [2:0]          read_lane,
  input  logic                read_last,

  // SRAM outputs, one cycle later
  input  logic [5:0][255:0]   ram_data,

  // Selected beat
  output logic                feed_valid,
  output logic                feed_last,
  output logic [5:0][31:0]    plane_data
);

  logic       output_valid_q;
  logic       output_last_q;
  logic [7:0] output_lane_q;

  // Follow the read to the SRAM outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid_q <= 1'b0;
      output_last_q <= 1'b0;
      feed_valid <= 1'b0;
      feed_last <= 1'b0;
    end else begin
      output_valid_q <= read_strobe;
      output_last_q <= read_last;
      feed_valid <= output_valid_q;
      feed_last <= output_last_q;
    end
  end

  // Decode the lane ahead of the SRAM output, so that the selection is an
  // AND-OR of eight words
  always_ff @(posedge clk) begin
    output_lane_q <= 8'd1 << read_lane;
  end

  // Select the beat's 32 bits beside each SRAM
  for (genvar plane = 0; plane < 6; plane++) begin : g_plane
    logic        select_clock;
    logic [31:0] select_q;
    logic [31:0] selected;

    acq_clock_gate u_gate (
      .clk(clk),
      .enable(output_valid_q),
      .force_open(!rst_n),
      .scan_en(scan_en),
      .gated_clk(select_clock)
    );

    always_comb begin
      selected = '0;
      for (int lane = 0; lane < 8; lane++) begin
        selected = selected | (ram_data[plane][32 * lane +: 32] & {32{output_lane_q[lane]}});
      end
    end

    always_ff @(posedge select_clock) begin
      select_q <= selected;
    end

    assign plane_data[plane] = select_q;
  end

endmodule
