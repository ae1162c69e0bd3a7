// Broadcast gather stage
module acq_gather
  import acq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // Replay beat from the feeder
  input  logic                                 replay_valid,
  input  logic                                 replay_last,
  input  logic [5:0][31:0]                     plane_data,

  // Load beat from pass control
  input  logic                                 load_valid,
  input  logic [LD_TRACE:0]                    load_record,

  // Tile reset pipeline
  input  logic                                 tile_reset_n_in,
  output logic                                 tile_reset_n,

  output logic                                 feed_valid,
  output logic                                 feed_load,
  output logic                                 feed_last,
  output logic [FEED_SYMBOLS*SYMBOL_BITS-1:0]  feed_data
);

  logic [FEED_SYMBOLS*SYMBOL_BITS-1:0] replay_data;
  logic [FEED_SYMBOLS*SYMBOL_BITS-1:0] next_data;
  logic                                data_clock;

  // Put the bit planes back into symbol order
  for (genvar symbol = 0; symbol < FEED_SYMBOLS; symbol++) begin : g_symbol
    for (genvar field = 0; field < 4; field++) begin : g_field
      for (genvar plane = 0; plane < 6; plane++) begin : g_plane
        assign replay_data[SYMBOL_BITS * symbol + 6 * field + plane] = plane_data[plane][4 * symbol + field];
      end
    end
  end

  assign next_data = load_valid ? (FEED_SYMBOLS*SYMBOL_BITS)'(load_record) : replay_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_valid <= 1'b0;
      feed_load <= 1'b0;
      feed_last <= 1'b0;
    end else begin
      feed_valid <= replay_valid;
      feed_load <= load_valid;
      feed_last <= replay_last;
    end
  end

  // Clock the data only when a beat moves
  acq_clock_gate u_gate (
    .clk(clk),
    .enable(replay_valid | load_valid),
    .force_open(!rst_n),
    .scan_en(scan_en),
    .gated_clk(data_clock)
  );

  always_ff @(posedge data_clock) begin
    feed_data <= next_data;
  end

  always_ff @(posedge clk) begin
    tile_reset_n <= tile_reset_n_in;
  end

endmodule
