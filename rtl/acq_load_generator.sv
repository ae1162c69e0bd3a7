// Load beat generator
module acq_load_generator
  import acq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Control
  input  logic                  clear,
  input  logic                  start,
  input  logic                  stop,
  input  logic                  trace,
  input  logic [HYP_BITS-1:0]   trace_hypothesis,

  // Head of the configuration queue
  input  logic                  head_valid,
  input  logic                  next_valid,
  input  logic [CFG_BITS-1:0]   head_index,
  input  logic [8:0]            head_period,
  input  logic [4:0]            head_segment_length,
  input  logic [6:0]            head_segments,
  input  logic [SCALE_BITS-1:0] head_scale,
  input  logic [63:0]           head_pattern,
  output logic                  pop,

  // Load beat, in step with the feeder's selection flops
  output logic                  load_valid,
  output logic [LD_TRACE:0]     load_record
);

  logic                active_q;
  logic [2:0]          tile_q;
  logic                set_b_q;
  logic [5:0]          split_q;
  logic [HYP_BITS-1:0] cursor_q;

  logic [12:0]         remaining;
  logic                ends_here;
  logic                split_here;
  logic                next_tile;
  logic [5:0]          count;
  logic [5:0]          first;
  logic [HYP_BITS-1:0] hypothesis;
  logic                trace_bit;
  logic [LD_TRACE:0]   record;
  logic                record_clock;

  // Hypotheses left in the head configuration
  assign remaining = {head_period, 4'd0} - {1'b0, cursor_q};
  assign ends_here = head_valid & (remaining <= 13'(SLOTS));
  assign split_here = ends_here & (remaining < 13'(SLOTS)) & next_valid;

  // Choose this beat's set
  always_comb begin
    count = '0;
    first = '0;
    hypothesis = cursor_q;
    trace_bit = 1'b0;
    pop = 1'b0;
    next_tile = 1'b1;
    if (trace) begin
      hypothesis = trace_hypothesis;
      if (tile_q == 3'd0) begin
        count = 6'd1;
        trace_bit = 1'b1;
      end
    end else if (set_b_q) begin
      count = 6'(SLOTS) - split_q;
      first = split_q;
    end else if (head_valid) begin
      count = ends_here ? remaining[5:0] : 6'(SLOTS);
      pop = active_q & ends_here;
      next_tile = !split_here;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      set_b_q <= 1'b0;
      cursor_q <= '0;
      load_valid <= 1'b0;
    end else begin
      load_valid <= active_q;
      if (clear) begin
        active_q <= 1'b0;
        set_b_q <= 1'b0;
        cursor_q <= '0;
      end else if (stop) begin
        active_q <= 1'b0;
        set_b_q <= 1'b0;
      end else if (start) begin
        active_q <= 1'b1;
        set_b_q <= 1'b0;
      end else if (active_q) begin
        // Advance the cursor over the hypotheses just loaded
        if (trace) begin
          cursor_q <= cursor_q;
        end else if (set_b_q) begin
          cursor_q <= HYP_BITS'(count);
          set_b_q <= 1'b0;
        end else if (ends_here) begin
          cursor_q <= '0;
          set_b_q <= split_here;
        end else if (head_valid) begin
          cursor_q <= cursor_q + HYP_BITS'(SLOTS);
        end
        if (next_tile && tile_q == 3'd7) begin
          active_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      tile_q <= '0;
    end else if (active_q && next_tile) begin
      tile_q <= tile_q + 3'd1;
    end
    if (active_q && ends_here && !set_b_q) begin
      split_q <= remaining[5:0];
    end
  end

  // Assemble the load record
  always_comb begin
    record = '0;
    record[LD_PATTERN +: 64] = head_pattern;
    record[LD_PERIOD +: 9] = head_period;
    record[LD_SEGLEN +: 5] = head_segment_length;
    record[LD_NSEG +: 7] = head_segments;
    record[LD_CFG +: CFG_BITS] = head_index;
    record[LD_HYP +: HYP_BITS] = hypothesis;
    record[LD_FIRST +: 6] = first;
    record[LD_COUNT +: 6] = count;
    record[LD_SCALE +: SCALE_BITS] = head_scale;
    record[LD_TILE +: 3] = tile_q;
    record[LD_SET] = set_b_q;
    record[LD_TRACE] = trace_bit;
  end

  // Clock the record only while loads are sent
  acq_clock_gate u_gate (
    .clk(clk),
    .enable(active_q),
    .force_open(!rst_n),
    .scan_en(scan_en),
    .gated_clk(record_clock)
  );

  always_ff @(posedge record_clock) begin
    load_record <= record;
  end

endmodule
