// Frequency and phase fit
module acq_fit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        beat_strobe,
  input  logic        history_start,
  input  logic        start,
  input  logic [5:0]  winner_cfg,
  input  logic [11:0] winner_hyp,
  input  logic [8:0]  winner_period,
  input  logic [4:0]  winner_seglen,
  input  logic [6:0]  winner_nseg,
  input  logic        trace_valid,
  input  logic [12:0] trace_i,
  input  logic [12:0] trace_q,
  output logic        res_valid,
  output logic [63:0] res_data,
  output logic        done
);

  localparam int DIVIDER_BITS = 44;
  localparam int DIVISOR_BITS = 27;
  localparam int PRODUCT_BITS = 45;

  typedef enum logic [3:0] {
    IDLE,
    SETUP,
    POSITION,
    COLLECT,
    MULTIPLY,
    FREQUENCY_WAIT,
    FREQUENCY_ROUND,
    PHASE_START,
    PHASE_WAIT,
    PHASE_ROUND,
    LAUNCH,
    WRITE
  } state_t;

  state_t state;
  logic requested;
  logic [3:0] operation;

  // Winner
  logic [5:0] cfg_q;
  logic [11:0] hyp_q;
  logic [8:0] period_q;
  logic [4:0] seglen_q;
  logic [6:0] nseg_q;

  always_ff @(posedge clk) begin
    if (start) begin
      cfg_q <= winner_cfg;
      hyp_q <= winner_hyp;
      period_q <= winner_period;
      seglen_q <= winner_seglen;
      nseg_q <= winner_nseg;
    end
  end

  // Segment angles
  logic restart;
  logic angle_valid;
  logic [15:0] angle;

  assign restart = start | abort;

  acq_cordic u_cordic (
    .clk(clk),
    .rst_n(rst_n),
    .flush(restart),
    .in_valid(trace_valid),
    .in_i(trace_i),
    .in_q(trace_q),
    .out_valid(angle_valid),
    .out_angle(angle)
  );

  // Unwrapped angle sums
  logic sums_complete;
  logic [10:0] sum_x;
  logic [15:0] sum_x_prefix;
  logic signed [27:0] sum_y;
  logic signed [31:0] sum_y_prefix;

  acq_fit_sums u_sums (
    .clk(clk),
    .rst_n(rst_n),
    .clear(restart),
    .segments(nseg_q),
    .angle_valid(angle_valid),
    .angle(angle),
    .complete(sums_complete),
    .sum_x(sum_x),
    .sum_x_prefix(sum_x_prefix),
    .sum_y(sum_y),
    .sum_y_prefix(sum_y_prefix)
  );

  // Products for the least squares terms
  logic mac_start;
  logic mac_accumulate;
  logic mac_subtract;
  logic signed [PRODUCT_BITS-1:0] mac_multiplicand;
  logic [16:0] mac_multiplier;
  logic mac_busy;
  logic signed [PRODUCT_BITS-1:0] mac_result;

  acq_fit_mac #(
    .WIDTH(PRODUCT_BITS),
    .MULTIPLIER_BITS(17)
  ) u_mac (
    .clk(clk),
    .rst_n(rst_n),
    .start(mac_start),
    .accumulate(mac_accumulate),
    .subtract(mac_subtract),
    .multiplicand(mac_multiplicand),
    .multiplier(mac_multiplier),
    .busy(mac_busy),
    .result(mac_result)
  );

  // Operand table, with x = segment index and y = unwrapped angle:
  //   D   = n * Sxx - Sx * Sx          (operations 0, 1)
  //   DLP = D * L * P                  (operations 2, 3)
  //   Nb  = Sx * Sy - n * W            (operations 4, 5, then 6 takes the magnitude)
  //   Na  = Sx * W - E * Sy            (operations 7, 8, then 9 takes the magnitude)
  // W sums the prefix sums of y and E those of x, so Sxy = (n - 1) * Sy - W and Sxx = 2 * E + Sx.
  logic [16:0] sum_xx;
  logic result_negative;

  assign sum_xx = {sum_x_prefix, 1'b0} + {6'd0, sum_x};
  assign result_negative = mac_result[PRODUCT_BITS-1];

  logic [20:0] determinant_q;
  logic [26:0] scaled_determinant_q;

  always_comb begin
    mac_accumulate = 1'b0;
    mac_subtract = 1'b0;
    case (operation)
      4'd0: begin
        mac_multiplicand = PRODUCT_BITS'(nseg_q);
        mac_multiplier = sum_xx;
      end
      4'd1: begin
        mac_accumulate = 1'b1;
        mac_subtract = 1'b1;
        mac_multiplicand = PRODUCT_BITS'(sum_x);
        mac_multiplier = 17'(sum_x);
      end
      4'd2: begin
        mac_multiplicand = PRODUCT_BITS'(determinant_q);
        mac_multiplier = 17'(seglen_q);
      end
      4'd3: begin
        mac_multiplicand = mac_result;
        mac_multiplier = 17'(period_q);
      end
      4'd4: begin
        mac_multiplicand = PRODUCT_BITS'(sum_y);
        mac_multiplier = 17'(sum_x);
      end
      4'd5: begin
        mac_accumulate = 1'b1;
        mac_subtract = 1'b1;
        mac_multiplicand = PRODUCT_BITS'(sum_y_prefix);
        mac_multiplier = 17'(nseg_q);
      end
      4'd7: begin
        mac_multiplicand = PRODUCT_BITS'(sum_y_prefix);
        mac_multiplier = 17'(sum_x);
      end
      4'd8: begin
        mac_accumulate = 1'b1;
        mac_subtract = 1'b1;
        mac_multiplicand = PRODUCT_BITS'(sum_y);
        mac_multiplier = 17'(sum_x_prefix);
      end
      default: begin
        mac_subtract = result_negative;
        mac_multiplicand = mac_result;
        mac_multiplier = 17'd1;
      end
    endcase
  end

  // Step through the table
  assign mac_start = (state == MULTIPLY) & ~requested;

  logic mac_finished;

  assign mac_finished = (state == MULTIPLY) & requested & ~mac_busy;

  always_ff @(posedge clk) begin
    if (mac_finished && operation == 4'd1) begin
      determinant_q <= mac_result[20:0];
    end
    if (mac_finished && operation == 4'd3) begin
      scaled_determinant_q <= mac_result[26:0];
    end
  end

  // Divider, used in turn for the pilot position, the frequency and the phase
  logic [28:0] position_dividend;
  logic position_start;
  logic frequency_start;
  logic phase_start;
  logic divider_start;
  logic [DIVIDER_BITS-1:0] divider_dividend;
  logic [DIVIDER_BITS-1:0] divider_divisor;
  logic divider_busy;
  logic divider_done;
  logic [DIVIDER_BITS-1:0] quotient;
  logic [DIVIDER_BITS-1:0] remainder;

  assign position_start = (state == POSITION) & ~requested;
  assign frequency_start = mac_finished & (operation == 4'd6);
  assign phase_start = (state == PHASE_START);
  assign divider_start = position_start | frequency_start | phase_start;

  // Double the fit dividends to get the rounding bit from the quotient
  always_comb begin
    if (position_start) begin
      divider_dividend = DIVIDER_BITS'(position_dividend);
      divider_divisor = DIVIDER_BITS'(period_q);
    end else if (frequency_start) begin
      divider_dividend = DIVIDER_BITS'({mac_result, 7'd0});
      divider_divisor = DIVIDER_BITS'(scaled_determinant_q);
    end else begin
      divider_dividend = DIVIDER_BITS'({mac_result, 1'b0});
      divider_divisor = DIVIDER_BITS'(determinant_q);
    end
  end

  acq_divider #(
    .WIDTH(DIVIDER_BITS),
    .DIVISOR_WIDTH(DIVISOR_BITS)
  ) u_divider (
    .clk(clk),
    .rst_n(rst_n),
    .start(divider_start),
    .dividend(divider_dividend),
    .divisor(divider_divisor),
    .busy(divider_busy),
    .done(divider_done),
    .quotient(quotient),
    .remainder(remainder)
  );

  // Sign of each quotient, taken as its magnitude operation starts
  logic frequency_negative;
  logic phase_negative;

  always_ff @(posedge clk) begin
    if (mac_start && operation == 4'd6) begin
      frequency_negative <= result_negative;
    end
    if (mac_start && operation == 4'd9) begin
      phase_negative <= result_negative;
    end
  end

  // Rounding
  logic round_start;
  logic round_phase;
  logic round_done;
  logic [15:0] round_value;

  assign round_start = ((state == FREQUENCY_WAIT) | (state == PHASE_WAIT)) & ~divider_busy;
  assign round_phase = (state == PHASE_WAIT);

  acq_fit_round #(
    .WIDTH(DIVIDER_BITS)
  ) u_round (
    .clk(clk),
    .rst_n(rst_n),
    .start(round_start),
    .negative(round_phase ? phase_negative : frequency_negative),
    .quotient(quotient),
    .remainder(remainder),
    .done(round_done),
    .value(round_value)
  );

  // Pilot position
  logic position_loaded;
  logic [7:0] pilot_offset;
  logic [3:0] pilot_index;

  assign position_loaded = (state == POSITION) & requested & divider_done;

  acq_pilot_tracker u_tracker (
    .clk(clk),
    .rst_n(rst_n),
    .beat_strobe(beat_strobe),
    .history_start(history_start),
    .setup(state == SETUP),
    .period(period_q),
    .hypothesis(hyp_q),
    .base_load(position_loaded),
    .base_turns(quotient[3:0]),
    .base_rest(remainder[8:0]),
    .launch(state == LAUNCH),
    .dividend(position_dividend),
    .pilot_offset(pilot_offset),
    .pilot_index(pilot_index)
  );

  // Result fields
  logic [15:0] frequency_q;
  logic [15:0] phase_q;
  logic single_q;

  always_ff @(posedge clk) begin
    if (state == COLLECT && sums_complete) begin
      frequency_q <= 16'd0;
      phase_q <= sum_y[15:0];
      single_q <= (nseg_q == 7'd1);
    end
    if (state == FREQUENCY_ROUND && round_done) begin
      frequency_q <= round_value;
    end
    if (state == PHASE_ROUND && round_done) begin
      phase_q <= round_value;
    end
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      state <= IDLE;
      requested <= 1'b0;
      operation <= 4'd0;
    end else if (start) begin
      state <= SETUP;
      requested <= 1'b0;
      operation <= 4'd0;
    end else begin
      case (state)
        SETUP: begin
          state <= POSITION;
        end
        POSITION: begin
          requested <= 1'b1;
          if (position_loaded) begin
            requested <= 1'b0;
            state <= COLLECT;
          end
        end
        COLLECT: begin
          if (sums_complete && nseg_q == 7'd1) begin
            state <= LAUNCH;
          end else if (sums_complete) begin
            state <= MULTIPLY;
          end
        end
        MULTIPLY: begin
          requested <= 1'b1;
          if (mac_finished) begin
            requested <= 1'b0;
            operation <= operation + 1'b1;
            if (operation == 4'd9) begin
              state <= FREQUENCY_WAIT;
            end
          end
        end
        FREQUENCY_WAIT: begin
          if (round_start) begin
            state <= FREQUENCY_ROUND;
          end
        end
        FREQUENCY_ROUND: begin
          if (round_done) begin
            state <= PHASE_START;
          end
        end
        PHASE_START: begin
          state <= PHASE_WAIT;
        end
        PHASE_WAIT: begin
          if (round_start) begin
            state <= PHASE_ROUND;
          end
        end
        PHASE_ROUND: begin
          if (round_done) begin
            state <= LAUNCH;
          end
        end
        LAUNCH: begin
          state <= WRITE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Result port flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
    end else begin
      res_valid <= 1'b0;
      if (state == WRITE && !abort) begin
        res_valid <= 1'b1;
        res_data <= {13'd0, single_q, cfg_q, pilot_index, pilot_offset, phase_q, frequency_q};
      end
    end
  end

  assign done = res_valid;

endmodule
