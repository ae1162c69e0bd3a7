// Configuration prefetch
module acq_config_fetch
  import acq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Control
  input  logic                  restart,
  input  logic [CFG_BITS-1:0]   first_index,
  input  logic [CFG_BITS-1:0]   last_index,
  input  logic                  clear,
  input  logic                  pop,
  output logic                  ready,

  // Pattern store, read only
  output logic                  ram_enable,
  output logic [6:0]            ram_address,
  input  logic [63:0]           ram_read_data,

  // Head of the queue
  output logic                  head_valid,
  output logic                  next_valid,
  output logic [CFG_BITS-1:0]   head_index,
  output logic [8:0]            head_period,
  output logic [4:0]            head_segment_length,
  output logic [6:0]            head_segments,
  output logic [SCALE_BITS-1:0] head_scale,
  output logic [63:0]           head_pattern
);

  // A pass spans at most AHEAD configuration ends, because a configuration
  // holds at least 256 hypotheses. The queue keeps that many behind its head.
  localparam int AHEAD = (8 * SLOTS - 1) / 256 + 1;
  localparam int DEPTH = AHEAD + 1;

  typedef enum logic [2:0] {
    WAIT,
    READ_PERIOD,
    READ_PATTERN,
    TAKE_PATTERN,
    MULTIPLY_PERIOD,
    DIVIDE,
    MULTIPLY_COUNT,
    MULTIPLY_SCALE
  } phase_t;

  phase_t                phase_q;
  logic [6:0]            fetch_index_q;
  logic [CFG_BITS-1:0]   last_index_q;
  logic [2:0]            step_q;
  logic [8:0]            period_q;
  logic [4:0]            segment_length_q;
  logic [63:0]           pattern_q;
  logic [12:0]           product_q;
  logic [12:0]           operand_q;
  logic [18:0]           divisor_q;
  logic [12:0]           remainder_q;
  logic [6:0]            segments_q;
  logic                  finished;
  logic                  full;
  logic                  store;
  logic [8:0]            period_raw;
  logic [4:0]            segment_length_raw;
  logic [12:0]           partial;

  // Queue entries, each a packed record
  localparam int RECORD_BITS = CFG_BITS + 9 + 5 + 7 + SCALE_BITS + 64;

  logic [DEPTH-1:0]                  valid_q;
  logic [DEPTH-1:0]                  shifted_valid;
  logic [DEPTH-1:0]                  store_slot;
  logic [DEPTH-1:0][RECORD_BITS-1:0] entry_q;
  logic [DEPTH-1:0][RECORD_BITS-1:0] shifted_entry;
  logic [RECORD_BITS-1:0]            new_record;

  assign finished = (fetch_index_q > {1'b0, last_index_q});
  assign full = &valid_q;
  assign ready = full | (finished & (phase_q == WAIT));
  assign store = (phase_q == MULTIPLY_SCALE) & (step_q == 3'd4);

  // Clamp the period to 16..256 and the segment length to 4..16
  assign period_raw = ram_read_data[8:0];
  assign segment_length_raw = ram_read_data[20:16];

  // Add the shifted operand where the segment length has a one
  assign partial = product_q + (segment_length_q[step_q] ? operand_q : 13'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= WAIT;
      fetch_index_q <= 7'd64;
      ram_enable <= 1'b0;
    end else if (clear) begin
      phase_q <= WAIT;
      fetch_index_q <= 7'd64;
      ram_enable <= 1'b0;
    end else if (restart) begin
      phase_q <= WAIT;
      fetch_index_q <= {1'b0, first_index};
      last_index_q <= last_index;
      ram_enable <= 1'b0;
    end else begin
      case (phase_q)
        WAIT: begin
          if (!finished && !full) begin
            ram_enable <= 1'b1;
            phase_q <= READ_PERIOD;
          end
        end
        READ_PERIOD: begin
          phase_q <= READ_PATTERN;
        end
        READ_PATTERN: begin
          ram_enable <= 1'b0;
          phase_q <= TAKE_PATTERN;
        end
        TAKE_PATTERN: begin
          phase_q <= MULTIPLY_PERIOD;
        end
        MULTIPLY_PERIOD: begin
          if (step_q == 3'd4) begin
            phase_q <= DIVIDE;
          end
        end
        DIVIDE: begin
          if (step_q == 3'd0) begin
            phase_q <= MULTIPLY_COUNT;
          end
        end
        MULTIPLY_COUNT: begin
          if (step_q == 3'd4) begin
            phase_q <= MULTIPLY_SCALE;
          end
        end
        default: begin
          if (step_q == 3'd4) begin
            fetch_index_q <= fetch_index_q + 7'd1;
            phase_q <= WAIT;
          end
        end
      endcase
    end
  end

  // Compute n = 4096 / (P * L) and S = n * L * L
  always_ff @(posedge clk) begin
    case (phase_q)
      WAIT: begin
        ram_address <= {fetch_index_q[5:0], 1'b0};
      end
      READ_PERIOD: begin
        ram_address <= {fetch_index_q[5:0], 1'b1};
      end
      READ_PATTERN: begin
        if (period_raw < 9'd16) begin
          period_q <= 9'd16;
        end else if (period_raw > 9'd256) begin
          period_q <= 9'd256;
        end else begin
          period_q <= period_raw;
        end
        if (segment_length_raw < 5'd4) begin
          segment_length_q <= 5'd4;
        end else if (segment_length_raw > 5'd16) begin
          segment_length_q <= 5'd16;
        end else begin
          segment_length_q <= segment_length_raw;
        end
      end
      TAKE_PATTERN: begin
        pattern_q <= ram_read_data;
        product_q <= '0;
        operand_q <= {4'd0, period_q};
        step_q <= 3'd0;
      end
      MULTIPLY_PERIOD: begin
        product_q <= partial;
        operand_q <= operand_q << 1;
        step_q <= step_q + 3'd1;
        if (step_q == 3'd4) begin
          divisor_q <= {partial, 6'd0};
          remainder_q <= 13'd4096;
          step_q <= 3'd6;
        end
      end
      DIVIDE: begin
        if ({6'd0, remainder_q} >= divisor_q) begin
          remainder_q <= remainder_q - divisor_q[12:0];
          segments_q[step_q] <= 1'b1;
        end else begin
          segments_q[step_q] <= 1'b0;
        end
        divisor_q <= divisor_q >> 1;
        step_q <= step_q - 3'd1;
        if (step_q == 3'd0) begin
          product_q <= '0;
          operand_q <= {6'd0, segments_q[6:1], ({6'd0, remainder_q} >= divisor_q)};
          step_q <= 3'd0;
        end
      end
      MULTIPLY_COUNT: begin
        product_q <= partial;
        operand_q <= operand_q << 1;
        step_q <= step_q + 3'd1;
        if (step_q == 3'd4) begin
          product_q <= '0;
          operand_q <= partial;
          step_q <= 3'd0;
        end
      end
      default: begin
        product_q <= partial;
        operand_q <= operand_q << 1;
        step_q <= step_q + 3'd1;
      end
    endcase
  end

  // Shift on pop, then store at the first free entry
  always_comb begin
    shifted_valid = pop ? (valid_q >> 1) : valid_q;
    store_slot = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (!shifted_valid[entry]) begin
        store_slot = '0;
        store_slot[entry] = store;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear || restart) begin
      valid_q <= '0;
    end else begin
      valid_q <= shifted_valid | store_slot;
    end
  end

  assign new_record = {fetch_index_q[5:0], period_q, segment_length_q, segments_q, partial, pattern_q};
  assign shifted_entry = entry_q >> RECORD_BITS;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (store_slot[entry]) begin
        entry_q[entry] <= new_record;
      end else if (pop) begin
        entry_q[entry] <= shifted_entry[entry];
      end
    end
  end

  assign head_valid = valid_q[0];
  assign next_valid = valid_q[1];
  assign {head_index, head_period, head_segment_length, head_segments, head_scale, head_pattern} = entry_q[0];

endmodule
