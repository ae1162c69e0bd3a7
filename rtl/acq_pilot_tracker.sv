// Pilot position tracker
module acq_pilot_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_strobe,
  input  logic        history_start,
  input  logic        setup,
  input  logic [8:0]  period,
  input  logic [11:0] hypothesis,
  input  logic        base_load,
  input  logic [3:0]  base_turns,
  input  logic [8:0]  base_rest,
  input  logic        launch,
  output logic [28:0] dividend,
  output logic [7:0]  pilot_offset,
  output logic [3:0]  pilot_index
);

  // Add two rests below the period, carrying one pilot into the turn count
  function automatic logic [9:0] add_rest(input logic [8:0] left, input logic [8:0] right, input logic [8:0] modulus);
    logic signed [10:0] wrapped;
    wrapped = 11'(left) + 11'(right) - 11'(modulus);
    if (wrapped < 0) begin
      return {1'b0, left + right};
    end else begin
      return {1'b1, wrapped[8:0]};
    end
  endfunction

  // Count valid beats from history beat 0
  logic [21:0] beat_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (history_start) begin
      beat_count <= 22'd1;
    end else if (beat_strobe) begin
      beat_count <= beat_count + 1'b1;
    end
  end

  // Winner, held by the fit from the setup cycle on
  logic [7:0] offset;
  logic [3:0] phase;

  assign offset = hypothesis[11:4];
  assign phase = hypothesis[3:0];

  // Split one beat of 64 symbols into whole periods and a rest
  logic [2:0] step_turns;
  logic [8:0] step_rest;
  logic [2:0] turns_per_beat;
  logic [9:0] whole_periods;
  logic [9:0] two_periods;
  logic [9:0] three_periods;
  logic [9:0] four_periods;

  assign two_periods = {period, 1'b0};
  assign three_periods = two_periods + {1'b0, period};
  assign four_periods = {period[7:0], 2'd0};

  always_comb begin
    if (period <= 9'd16) begin
      turns_per_beat = 3'd4;
      whole_periods = four_periods;
    end else if (period <= 9'd21) begin
      turns_per_beat = 3'd3;
      whole_periods = three_periods;
    end else if (period <= 9'd32) begin
      turns_per_beat = 3'd2;
      whole_periods = two_periods;
    end else if (period <= 9'd64) begin
      turns_per_beat = 3'd1;
      whole_periods = {1'b0, period};
    end else begin
      turns_per_beat = 3'd0;
      whole_periods = 10'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (setup) begin
      step_turns <= turns_per_beat;
      step_rest <= 9'(10'd64 - whole_periods);
    end
  end

  // Dividend 64 * count + 16 * P - o, read by the divider in the cycle after setup
  assign dividend = {1'b0, beat_count, 6'd0} + {16'd0, period, 4'd0} - {21'd0, offset};

  // Track the beats that arrive after the count is read
  logic [3:0] track_turns;
  logic [8:0] track_rest;
  logic [9:0] track_step;

  assign track_step = add_rest(track_rest, step_rest, period);

  always_ff @(posedge clk) begin
    if (!rst_n || setup) begin
      track_turns <= '0;
      track_rest <= '0;
    end else if (beat_strobe) begin
      track_turns <= track_turns + {1'b0, step_turns} + {3'd0, track_step[9]};
      track_rest <= track_step[8:0];
    end
  end

  // Division result for the count read at setup
  logic [3:0] base_turns_q;
  logic [8:0] base_rest_q;

  always_ff @(posedge clk) begin
    if (base_load) begin
      base_turns_q <= base_turns;
      base_rest_q <= base_rest;
    end
  end

  // Merge base and tracked beats at launch
  logic [9:0] merge_step;
  logic [3:0] merged_turns;
  logic [8:0] merged_rest;

  assign merge_step = add_rest(base_rest_q, track_rest, period);

  always_ff @(posedge clk) begin
    if (launch) begin
      merged_turns <= base_turns_q + track_turns + {3'd0, merge_step[9]};
      merged_rest <= merge_step[8:0];
    end
  end

  // Convert to the next pilot's offset and pattern index
  logic rest_nonzero;
  logic [8:0] offset_next;

  assign rest_nonzero = (merged_rest != 9'd0);
  assign offset_next = period - merged_rest;
  assign pilot_offset = rest_nonzero ? offset_next[7:0] : 8'd0;
  assign pilot_index = phase + merged_turns + {3'd0, rest_nonzero};

endmodule
