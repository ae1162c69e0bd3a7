// Pass control
module acq_pass_control
  import acq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Commands and status
  input  logic                  arm,
  input  logic                  abort,
  input  logic [CFG_BITS-1:0]   config_last,
  output logic [2:0]            engine_state,
  output logic                  engine_done,
  output logic [15:0]           passes,
  output logic [23:0]           search_cycles,

  // Capture
  input  logic                  capture_done,
  output logic                  capture_open,

  // Replay request, one cycle ahead of the history SRAM pins
  output logic                  read_request,
  output logic [8:0]            read_beat,

  // Load beats
  output logic                  load_valid,
  output logic [LD_TRACE:0]     load_record,

  // Pattern store, read only
  output logic                  ram_enable,
  output logic [6:0]            ram_address,
  input  logic [63:0]           ram_read_data,

  // Search best
  output logic                  best_clear,
  output logic                  best_enable,
  input  logic                  best_idle,
  input  logic [CFG_BITS-1:0]   best_cfg,
  input  logic [HYP_BITS-1:0]   best_hyp,

  // Fit
  output logic                  fit_abort,
  output logic                  fit_start,
  output logic [CFG_BITS-1:0]   winner_cfg,
  output logic [HYP_BITS-1:0]   winner_hyp,
  output logic [8:0]            winner_period,
  output logic [4:0]            winner_seglen,
  output logic [6:0]            winner_nseg,
  input  logic                  fit_done
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_CAPTURE = 3'd1;
  localparam logic [2:0] STATE_SEARCH = 3'd2;
  localparam logic [2:0] STATE_FIT = 3'd3;
  localparam logic [2:0] STATE_DRAIN = 3'd4;

  localparam logic [1:0] PHASE_PREPARE = 2'd0;
  localparam logic [1:0] PHASE_RUN = 2'd1;
  localparam logic [1:0] PHASE_FINISH = 2'd2;

  // Positions in a pass of 528 cycles. Reads are requested at 0 to 511 and
  // reach the tile ports six cycles later. Loads leave the generator from
  // LOAD_START + 1 and reach the tile ports three cycles later, so every load
  // falls in the gap between the last and the next replay beat.
  localparam logic [9:0] LAST_POSITION = 10'(PASS_CYCLES - 1);
  localparam logic [9:0] LOAD_START = 10'd516;

  // The last report of a pass reaches the south end at most 100 cycles after
  // the pass's last beat is in the tile input flops, at position 518.
  localparam logic [9:0] REPORT_END = 10'd620;

  localparam logic [9:0] DRAIN_END = 10'd127;

  logic [2:0]            state_q;
  logic [1:0]            phase_q;
  logic [9:0]            position_q;
  logic                  reading_q;
  logic                  next_pass_q;
  logic                  done_q;
  logic [15:0]           passes_q;
  logic [23:0]           search_cycles_q;

  logic                  running;
  logic                  abort_taken;
  logic                  arm_taken;
  logic                  load_start;
  logic                  winner_taken;
  logic                  fetch_ready;
  logic                  fetch_restart;
  logic [CFG_BITS-1:0]   fetch_first;
  logic [CFG_BITS-1:0]   fetch_last;
  logic                  pop;
  logic                  head_valid;
  logic                  next_valid;
  logic [CFG_BITS-1:0]   head_index;
  logic [8:0]            head_period;
  logic [4:0]            head_segment_length;
  logic [6:0]            head_segments;
  logic [SCALE_BITS-1:0] head_scale;
  logic [63:0]           head_pattern;

  assign running = (state_q == STATE_SEARCH) | (state_q == STATE_FIT);
  assign arm_taken = arm & (state_q == STATE_IDLE);
  assign abort_taken = abort & (running | (state_q == STATE_CAPTURE));

  // Start the loads of the next pass while one is left. The fit runs one
  // pass with the winner alone.
  assign load_start = running & (phase_q == PHASE_RUN) & (position_q == LOAD_START) &
                      ((state_q == STATE_SEARCH) ? head_valid : !reading_q);

  assign winner_taken = (state_q == STATE_SEARCH) & (phase_q == PHASE_FINISH) &
                        (position_q >= REPORT_END) & best_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      phase_q <= PHASE_PREPARE;
      position_q <= '0;
      reading_q <= 1'b0;
      next_pass_q <= 1'b0;
      done_q <= 1'b0;
      passes_q <= '0;
      search_cycles_q <= '0;
    end else begin
      position_q <= position_q + 10'd1;

      case (state_q)
        STATE_IDLE: begin
          if (arm_taken) begin
            state_q <= STATE_CAPTURE;
            done_q <= 1'b0;
            passes_q <= '0;
            search_cycles_q <= '0;
          end
        end

        STATE_CAPTURE: begin
          if (capture_done) begin
            state_q <= STATE_SEARCH;
            phase_q <= PHASE_PREPARE;
          end
        end

        STATE_SEARCH, STATE_FIT: begin
          case (phase_q)
            PHASE_PREPARE: begin
              if (fetch_ready) begin
                phase_q <= PHASE_RUN;
                position_q <= LOAD_START;
              end
            end

            PHASE_RUN: begin
              if (position_q == LOAD_START) begin
                next_pass_q <= load_start;
              end
              if (position_q == LAST_POSITION) begin
                if (next_pass_q) begin
                  position_q <= '0;
                  reading_q <= 1'b1;
                  if (state_q == STATE_SEARCH) begin
                    passes_q <= passes_q + 16'd1;
                  end
                  // Count the cycles between the first and the last pass
                  if (state_q == STATE_SEARCH && passes_q != 16'd0) begin
                    search_cycles_q <= search_cycles_q + 24'(position_q) + 24'd1;
                  end
                end else begin
                  reading_q <= 1'b0;
                  phase_q <= PHASE_FINISH;
                end
              end
            end

            default: begin
              if (winner_taken) begin
                state_q <= STATE_FIT;
                phase_q <= PHASE_PREPARE;
              end
            end
          endcase

          // End at the result, even while the fit replay still reads
          if (state_q == STATE_FIT && fit_done) begin
            state_q <= STATE_IDLE;
            reading_q <= 1'b0;
            done_q <= 1'b1;
          end
        end

        default: begin
          if (position_q == DRAIN_END) begin
            state_q <= STATE_IDLE;
          end
        end
      endcase

      // Abort into the drain
      if (abort_taken) begin
        state_q <= STATE_DRAIN;
        position_q <= '0;
        reading_q <= 1'b0;
      end
    end
  end

  // Configuration prefetch
  assign fetch_restart = arm_taken | winner_taken;
  assign fetch_first = arm_taken ? '0 : best_cfg;
  assign fetch_last = arm_taken ? config_last : best_cfg;

  acq_config_fetch u_config_fetch (
    .clk(clk),
    .rst_n(rst_n),
    .restart(fetch_restart),
    .first_index(fetch_first),
    .last_index(fetch_last),
    .clear(abort_taken),
    .pop(pop),
    .ready(fetch_ready),
    .ram_enable(ram_enable),
    .ram_address(ram_address),
    .ram_read_data(ram_read_data),
    .head_valid(head_valid),
    .next_valid(next_valid),
    .head_index(head_index),
    .head_period(head_period),
    .head_segment_length(head_segment_length),
    .head_segments(head_segments),
    .head_scale(head_scale),
    .head_pattern(head_pattern)
  );

  // Load beats
  acq_load_generator u_load_generator (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(arm_taken),
    .start(load_start),
    .stop(abort_taken),
    .trace(state_q == STATE_FIT),
    .trace_hypothesis(best_hyp),
    .head_valid(head_valid),
    .next_valid(next_valid),
    .head_index(head_index),
    .head_period(head_period),
    .head_segment_length(head_segment_length),
    .head_segments(head_segments),
    .head_scale(head_scale),
    .head_pattern(head_pattern),
    .pop(pop),
    .load_valid(load_valid),
    .load_record(load_record)
  );

  // Replay requests
  assign read_request = reading_q & !position_q[9];
  assign read_beat = position_q[8:0];

  // Outputs
  assign capture_open = (state_q == STATE_CAPTURE);
  assign engine_state = state_q;
  assign engine_done = done_q;
  assign passes = passes_q;
  assign search_cycles = search_cycles_q;
  assign best_clear = arm_taken;
  assign best_enable = (state_q == STATE_SEARCH);
  assign fit_abort = abort_taken;
  assign fit_start = load_start & (state_q == STATE_FIT);
  assign winner_cfg = head_index;
  assign winner_hyp = best_hyp;
  assign winner_period = head_period;
  assign winner_seglen = head_segment_length;
  assign winner_nseg = head_segments;

endmodule
