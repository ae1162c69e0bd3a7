// Shared sizes and formats
package acq_pkg;

  // Tile size
  localparam int SLOTS = 24;
  localparam int TILES = 8;
  localparam int LANES = SLOTS / 8;
  localparam int SLOT_BITS = $clog2(SLOTS + 1);

  // Scan chains
  localparam int TILE_CHAINS = 24;
  localparam int TOP_CHAINS = 24;
  localparam int SCAN_PORTS = TILES * TILE_CHAINS + TOP_CHAINS;

  // History and replay
  localparam int TAP_SYMBOLS = 64;
  localparam int FEED_SYMBOLS = 8;
  localparam int SYMBOL_BITS = 24;
  localparam int HISTORY_BEATS = 64;
  localparam int REPLAY_BEATS = 512;
  localparam int PASS_CYCLES = 528;

  // Arithmetic widths
  localparam int DEROT_BITS = 9;
  localparam int SUM_BITS = 13;
  localparam int METRIC_BITS = 32;
  localparam int SCALE_BITS = 13;
  localparam int HYP_BITS = 12;
  localparam int CFG_BITS = 6;

  // Load record, carried on feed_data with feed_load
  localparam int LD_PATTERN = 0;
  localparam int LD_PERIOD = 64;
  localparam int LD_SEGLEN = 73;
  localparam int LD_NSEG = 78;
  localparam int LD_CFG = 85;
  localparam int LD_HYP = 91;
  localparam int LD_FIRST = 103;
  localparam int LD_COUNT = 109;
  localparam int LD_SCALE = 115;
  localparam int LD_TILE = 128;
  localparam int LD_SET = 131;
  localparam int LD_TRACE = 132;

  // Report word on rep_data
  localparam int REP_BITS = 63;
  localparam int RP_METRIC = 0;
  localparam int RP_HYP = 32;
  localparam int RP_CFG = 44;
  localparam int RP_SCALE = 50;
  localparam int RP_SUM_I = 0;
  localparam int RP_SUM_Q = 13;

endpackage
