// Broadcast pipeline stage
module acq_broadcast_stage
  import acq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic                                 in_valid,
  input  logic                                 in_load,
  input  logic                                 in_last,
  input  logic [FEED_SYMBOLS*SYMBOL_BITS-1:0]  in_data,

  // Tile reset pipeline
  input  logic                                 tile_reset_n_in,
  output logic                                 tile_reset_n,

  output logic                                 feed_valid,
  output logic                                 feed_load,
  output logic                                 feed_last,
  output logic [FEED_SYMBOLS*SYMBOL_BITS-1:0]  feed_data
);

  logic data_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_valid <= 1'b0;
      feed_load <= 1'b0;
      feed_last <= 1'b0;
    end else begin
      feed_valid <= in_valid;
      feed_load <= in_load;
      feed_last <= in_last;
    end
  end

  // Clock the data only when a beat moves
  acq_clock_gate u_gate (
    .clk(clk),
    .enable(in_valid | in_load),
    .force_open(!rst_n),
    .scan_en(scan_en),
    .gated_clk(data_clock)
  );

  always_ff @(posedge data_clock) begin
    feed_data <= in_data;
  end

  always_ff @(posedge clk) begin
    tile_reset_n <= tile_reset_n_in;
  end

endmodule
