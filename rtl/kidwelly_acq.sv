// Kidwelly-ACQ top level
module kidwelly_acq
  import acq_pkg::*;
(
  input  logic                               clk_core,
  input  logic                               rst_core_n,
  input  logic                               clk_cfg,
  input  logic                               rst_cfg_n,

  // Equalizer tap
  input  logic                               tap_valid,
  input  logic [TAP_SYMBOLS*SYMBOL_BITS-1:0] tap_data,

  // Result to carrier recovery
  output logic                               res_valid,
  output logic [63:0]                        res_data,

  // Register port
  input  logic                               reg_req,
  input  logic                               reg_write,
  input  logic [15:0]                        reg_addr,
  input  logic [31:0]                        reg_wdata,
  output logic                               reg_ack,
  output logic [31:0]                        reg_rdata,

  // Scan
  input  logic                               scan_en,
  input  logic [SCAN_PORTS-1:0]              scan_in,
  output logic [SCAN_PORTS-1:0]              scan_out
);

  localparam int FEED_BITS = FEED_SYMBOLS * SYMBOL_BITS;
  localparam int ROWS = TILES / 2;

  // Core reset
  logic rst_n;

  acq_reset_sync u_reset_core (
    .clk(clk_core),
    .rst_n_async(rst_core_n),
    .rst_n_sync(rst_n)
  );

  // Capture
  logic                  capture_open;
  logic                  beat_valid;
  logic [5:0][255:0]     capture_plane;
  logic                  capture_done;
  logic                  history_start;

  acq_capture u_capture (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .capture_open(capture_open),
    .tap_valid(tap_valid),
    .tap_data(tap_data),
    .beat_valid(beat_valid),
    .plane_data(capture_plane)
  );

  // History SRAMs
  logic                  read_request;
  logic [8:0]            read_beat;
  logic                  history_enable;
  logic                  history_write;
  logic [5:0]            history_address;
  logic                  read_strobe;
  logic [2:0]            read_lane;
  logic                  read_last;
  logic [5:0][255:0]     history_data;

  acq_history_control u_history_control (
    .clk(clk_core),
    .rst_n(rst_n),
    .capture_open(capture_open),
    .beat_valid(beat_valid),
    .capture_done(capture_done),
    .history_start(history_start),
    .read_request(read_request),
    .read_beat(read_beat),
    .ram_enable(history_enable),
    .ram_write(history_write),
    .ram_address(history_address),
    .read_strobe(read_strobe),
    .read_lane(read_lane),
    .read_last(read_last)
  );

  acq_history_ram u_history_0 (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(history_enable),
    .write(history_write),
    .address(history_address),
    .write_data(capture_plane[0]),
    .read_data(history_data[0])
  );

  acq_history_ram u_history_1 (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(history_enable),
    .write(history_write),
    .address(history_address),
    .write_data(capture_plane[1]),
    .read_data(history_data[1])
  );

  acq_history_ram u_history_2 (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(history_enable),
    .write(history_write),
    .address(history_address),
    .write_data(capture_plane[2]),
    .read_data(history_data[2])
  );

  acq_history_ram u_history_3 (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(history_enable),
    .write(history_write),
    .address(history_address),
    .write_data(capture_plane[3]),
    .read_data(history_data[3])
  );

  acq_history_ram u_history_4 (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(history_enable),
    .write(history_write),
    .address(history_address),
    .write_data(capture_plane[4]),
    .read_data(history_data[4])
  );

  acq_history_ram u_history_5 (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(history_enable),
    .write(history_write),
    .address(history_address),
    .write_data(capture_plane[5]),
    .read_data(history_data[5])
  );

  // Feeder selection
  logic                  select_valid;
  logic                  select_last;
  logic [5:0][31:0]      select_plane;

  acq_feeder u_feeder (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read_strobe(read_strobe),
    .read_lane(read_lane),
    .read_last(read_last),
    .ram_data(history_data),
    .feed_valid(select_valid),
    .feed_last(select_last),
    .plane_data(select_plane)
  );

  // Broadcast gather, centre and rows
  logic                  load_valid;
  logic [LD_TRACE:0]     load_record;
  logic                  gather_valid;
  logic                  gather_load;
  logic                  gather_last;
  logic [FEED_BITS-1:0]  gather_data;
  logic                  gather_reset_n;
  logic                  centre_valid;
  logic                  centre_load;
  logic                  centre_last;
  logic [FEED_BITS-1:0]  centre_data;
  logic                  centre_reset_n;
  logic [ROWS-1:0]       row_valid;
  logic [ROWS-1:0]       row_load;
  logic [ROWS-1:0]       row_last;
  logic [FEED_BITS-1:0]  row_data [ROWS];
  logic [ROWS-1:0]       row_reset_n;

  acq_gather u_gather (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .replay_valid(select_valid),
    .replay_last(select_last),
    .plane_data(select_plane),
    .load_valid(load_valid),
    .load_record(load_record),
    .tile_reset_n_in(rst_n),
    .tile_reset_n(gather_reset_n),
    .feed_valid(gather_valid),
    .feed_load(gather_load),
    .feed_last(gather_last),
    .feed_data(gather_data)
  );

  acq_broadcast_stage u_centre (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(gather_valid),
    .in_load(gather_load),
    .in_last(gather_last),
    .in_data(gather_data),
    .tile_reset_n_in(gather_reset_n),
    .tile_reset_n(centre_reset_n),
    .feed_valid(centre_valid),
    .feed_load(centre_load),
    .feed_last(centre_last),
    .feed_data(centre_data)
  );

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    acq_broadcast_stage u_row (
      .clk(clk_core),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(centre_valid),
      .in_load(centre_load),
      .in_last(centre_last),
      .in_data(centre_data),
      .tile_reset_n_in(centre_reset_n),
      .tile_reset_n(row_reset_n[row]),
      .feed_valid(row_valid[row]),
      .feed_load(row_load[row]),
      .feed_last(row_last[row]),
      .feed_data(row_data[row])
    );
  end

  // Tiles, two to a row
  logic [TILES-1:0]      tile_rep_valid;
  logic [TILES-1:0]      tile_rep_kind;
  logic [REP_BITS-1:0]   tile_rep_data [TILES];

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    acq_tile u_tile (
      .clk_core(clk_core),
      .rst_core_n(row_reset_n[tile / 2]),
      .feed_valid(row_valid[tile / 2]),
      .feed_load(row_load[tile / 2]),
      .feed_last(row_last[tile / 2]),
      .feed_data(row_data[tile / 2]),
      .tile_id(3'(tile)),
      .rep_valid(tile_rep_valid[tile]),
      .rep_kind(tile_rep_kind[tile]),
      .rep_data(tile_rep_data[tile]),
      .scan_en(scan_en),
      .scan_in(scan_in[tile * TILE_CHAINS +: TILE_CHAINS]),
      .scan_out(scan_out[tile * TILE_CHAINS +: TILE_CHAINS])
    );
  end

  // Top chains, stitched after placement
  assign scan_out[SCAN_PORTS-1 -: TOP_CHAINS] = '0;

  // Report chain, north to south
  logic [ROWS:0]         chain_valid;
  logic [ROWS:0]         chain_kind;
  logic [REP_BITS-1:0]   chain_data [ROWS + 1];

  assign chain_valid[0] = 1'b0;
  assign chain_kind[0] = 1'b0;
  assign chain_data[0] = '0;

  for (genvar row = 0; row < ROWS; row++) begin : g_report
    acq_report_stage u_report (
      .clk(clk_core),
      .rst_n(rst_n),
      .in_valid({chain_valid[row], tile_rep_valid[2 * row + 1], tile_rep_valid[2 * row]}),
      .in_kind({chain_kind[row], tile_rep_kind[2 * row + 1], tile_rep_kind[2 * row]}),
      .in_data({chain_data[row], tile_rep_data[2 * row + 1], tile_rep_data[2 * row]}),
      .rep_valid(chain_valid[row + 1]),
      .rep_kind(chain_kind[row + 1]),
      .rep_data(chain_data[row + 1])
    );
  end

  // Pattern store
  logic                  fetch_enable;
  logic [6:0]            fetch_address;
  logic                  access_enable;
  logic                  access_write;
  logic [6:0]            access_address;
  logic [63:0]           access_data;
  logic [63:0]           pattern_data;

  acq_pattern_ram u_pattern (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(fetch_enable | access_enable),
    .write(access_write),
    .address(fetch_enable ? fetch_address : access_address),
    .write_data(access_data),
    .read_data(pattern_data)
  );

  // Pass control
  logic                  arm;
  logic                  abort;
  logic [CFG_BITS-1:0]   config_last;
  logic [2:0]            engine_state;
  logic                  engine_done;
  logic [15:0]           passes;
  logic [23:0]           search_cycles;
  logic                  best_clear;
  logic                  best_enable;
  logic                  best_idle;
  logic [CFG_BITS-1:0]   best_cfg;
  logic [HYP_BITS-1:0]   best_hyp;
  logic                  fit_abort;
  logic                  fit_start;
  logic [CFG_BITS-1:0]   winner_cfg;
  logic [HYP_BITS-1:0]   winner_hyp;
  logic [8:0]            winner_period;
  logic [4:0]            winner_seglen;
  logic [6:0]            winner_nseg;
  logic                  fit_done;

  acq_pass_control u_pass_control (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .arm(arm),
    .abort(abort),
    .config_last(config_last),
    .engine_state(engine_state),
    .engine_done(engine_done),
    .passes(passes),
    .search_cycles(search_cycles),
    .capture_done(capture_done),
    .capture_open(capture_open),
    .read_request(read_request),
    .read_beat(read_beat),
    .load_valid(load_valid),
    .load_record(load_record),
    .ram_enable(fetch_enable),
    .ram_address(fetch_address),
    .ram_read_data(pattern_data),
    .best_clear(best_clear),
    .best_enable(best_enable),
    .best_idle(best_idle),
    .best_cfg(best_cfg),
    .best_hyp(best_hyp),
    .fit_abort(fit_abort),
    .fit_start(fit_start),
    .winner_cfg(winner_cfg),
    .winner_hyp(winner_hyp),
    .winner_period(winner_period),
    .winner_seglen(winner_seglen),
    .winner_nseg(winner_nseg),
    .fit_done(fit_done)
  );

  // Best hypothesis of the search
  acq_search_best u_search_best (
    .clk(clk_core),
    .rst_n(rst_n),
    .clear(best_clear),
    .enable(best_enable),
    .rep_valid(chain_valid[ROWS]),
    .rep_kind(chain_kind[ROWS]),
    .rep_data(chain_data[ROWS]),
    .best_valid(),
    .best_cfg(best_cfg),
    .best_hyp(best_hyp),
    .best_metric(),
    .best_scale(),
    .idle(best_idle)
  );

  // Fit and result
  acq_fit u_fit (
    .clk(clk_core),
    .rst_n(rst_n),
    .abort(fit_abort),
    .beat_strobe(beat_valid),
    .history_start(history_start),
    .start(fit_start),
    .winner_cfg(winner_cfg),
    .winner_hyp(winner_hyp),
    .winner_period(winner_period),
    .winner_seglen(winner_seglen),
    .winner_nseg(winner_nseg),
    .trace_valid(chain_valid[ROWS] & chain_kind[ROWS]),
    .trace_i(chain_data[ROWS][RP_SUM_I +: SUM_BITS]),
    .trace_q(chain_data[ROWS][RP_SUM_Q +: SUM_BITS]),
    .res_valid(res_valid),
    .res_data(res_data),
    .done(fit_done)
  );

  // Register port
  logic                  request_level;
  logic                  held_write;
  logic [15:0]           held_address;
  logic [31:0]           held_write_data;
  logic                  acknowledge_level;
  logic [31:0]           core_read_data;

  acq_register_port u_register_port (
    .clk(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .rst_core_n(rst_core_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request_level(request_level),
    .held_write(held_write),
    .held_address(held_address),
    .held_write_data(held_write_data),
    .acknowledge_level(acknowledge_level),
    .read_data(core_read_data)
  );

  acq_register_file u_register_file (
    .clk(clk_core),
    .rst_n(rst_n),
    .request_level(request_level),
    .held_write(held_write),
    .held_address(held_address),
    .held_write_data(held_write_data),
    .acknowledge_level(acknowledge_level),
    .read_data(core_read_data),
    .engine_state(engine_state),
    .engine_done(engine_done),
    .result(res_data),
    .passes(passes),
    .search_cycles(search_cycles),
    .config_last(config_last),
    .arm(arm),
    .abort(abort),
    .ram_enable(access_enable),
    .ram_write(access_write),
    .ram_address(access_address),
    .ram_write_data(access_data),
    .ram_read_data(pattern_data)
  );

  // Check that every replay read reaches the tile ports exactly five cycles
  // after it is at the history SRAM pins. Skip the check while the reset
  // input is low, because the synchronizer delivers it two cycles late and
  // the flops hold any value before the first reset arrives.
  logic [4:0] read_delay_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_delay_q <= '0;
    end else begin
      read_delay_q <= {read_delay_q[3:0], read_strobe};
      for (int row = 0; row < ROWS; row++) begin
        assert (!rst_core_n || row_valid[row] == read_delay_q[4]);
      end
    end
  end

endmodule
