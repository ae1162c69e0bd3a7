// Kidwelly-ACQ top-level testbench
module kidwelly_acq_tb;

  import acq_pkg::*;

  // Bench timing
  // The cfg clock runs 0.1% slow so that its edges sweep every phase of clk_core.
  localparam real CFG_PERIOD_NS = 4.004;
  localparam real CFG_PHASE_NS = 0.37;
  localparam real DRIVE_NS = 0.1;
  localparam real SETTLE_NS = 0.001;

  // Reset lengths. The register port reset lasts 4 clk_cfg cycles, under the
  // specification's minimum whenever 6 clk_core cycles exceed one clk_cfg cycle
  // (16 ns against 18 ns at 1.0 GHz).
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 4;

  // Outputs are judged from this many cycles after a reset input falls, to allow for its synchronizer.
  localparam int CORE_RESET_GRACE = 6;
  localparam int CFG_RESET_GRACE = 3;

  // Limits
  localparam int REG_TIMEOUT_CYCLES = 400;
  localparam real WATCHDOG_NS = 150.0e3;
  localparam int DRAIN_CYCLES = 128;
  localparam int IDLE_WATCH_CYCLES = 600;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_CONFIG = 16'h0003;
  localparam logic [15:0] ADDR_RESULT_LO = 16'h0004;
  localparam logic [15:0] ADDR_RESULT_HI = 16'h0005;
  localparam logic [15:0] ADDR_PASSES = 16'h0006;
  localparam logic [15:0] ADDR_SEARCH_CYCLES = 16'h0007;
  localparam logic [15:0] ADDR_PATTERN = 16'h0100;
  localparam logic [31:0] ID_VALUE = {16'h4B41, 8'h01, 8'(SLOTS)};
  localparam logic [31:0] CONTROL_ARM = 32'h1;
  localparam logic [31:0] CONTROL_ABORT = 32'h2;
  localparam logic [31:0] STATUS_CLEAR_REFUSED = 32'h10;

  // Engine states
  localparam int STATE_IDLE = 0;
  localparam int STATE_CAPTURE = 1;
  localparam int STATE_SEARCH = 2;
  localparam int STATE_FIT = 3;
  localparam int STATE_DRAIN = 4;

  // Expected values of a case
  localparam int EXPECT_CONFIG = 0;
  localparam int EXPECT_CFG = 1;
  localparam int EXPECT_HYP = 2;
  localparam int EXPECT_PERIOD = 3;
  localparam int EXPECT_SEGLEN = 4;
  localparam int EXPECT_RESULT = 5;
  localparam int EXPECT_METRIC = 6;
  localparam int EXPECT_SCALE = 7;
  localparam int EXPECT_TOTAL = 8;

  // Tap driver modes
  localparam int TAP_NOISE = 0;
  localparam int TAP_HOLD = 1;
  localparam int TAP_HISTORY = 2;
  localparam int TAP_STREAM = 3;

  localparam int TAP_BITS = TAP_SYMBOLS * SYMBOL_BITS;

  // Ports
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic tap_valid = 1'b0;
  logic [TAP_BITS-1:0] tap_data = '0;
  logic res_valid;
  logic [63:0] res_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  logic [SCAN_PORTS-1:0] scan_out;

  kidwelly_acq dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .tap_valid(tap_valid),
    .tap_data(tap_data),
    .res_valid(res_valid),
    .res_data(res_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  string test_name = "";
  int seed = 1;
  real core_period_ns = 1.0;

  // Cycle counts, advanced at each rising edge
  longint core_cycle = 0;
  longint cfg_cycle = 0;

  // Random numbers
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  // Case data
  string all_cases [12] = '{"workload", "basic", "single_segment", "zero_capture", "equal_peaks", "mixed_p_l",
                            "partial_pass", "normalized", "same_period", "derotation", "frequency_limit",
                            "slot_sweep"};
  string case_name = "";
  logic [63:0] case_pattern [128];
  logic [TAP_BITS-1:0] case_history [64];
  logic [63:0] case_expect [9];

  // Pattern store as the bench wrote it
  logic [63:0] store_shadow [128];
  bit store_known [128] = '{default: 1'b0};

  // Expected register contents
  logic [31:0] config_value = '0;
  logic [63:0] result_last = '0;
  bit done_expected = 1'b0;
  bit refused_expected = 1'b0;
  longint passes_expected = 0;

  // Tap driver state
  int tap_mode = TAP_HOLD;
  int history_sent = 0;
  int history_pause_at = HISTORY_BEATS;
  bit history_gap_last = 1'b0;
  bit tap_force_valid = 1'b0;
  longint beat_count = 0;
  longint history_start_cycle = 0;
  longint beats_through [16] = '{default: 0};

  // Cycle, counted from the last core reset, in which the last history beat is sent (modulo 8), or -1 for any
  int history_last_phase = -1;

  // Result port monitor state
  bit core_monitor_on = 1'b0;
  bit result_expected = 1'b0;
  int result_count = 0;
  longint result_cycle = 0;
  longint result_beats = 0;
  logic [63:0] result_word = '0;
  real result_time_ns = 0.0;
  logic [63:0] res_data_last = '0;

  // Register port monitor state
  bit cfg_monitor_on = 1'b0;
  bit reg_outstanding = 1'b0;
  bit transfer_abandoned = 1'b0;
  bit abandoned_pending = 1'b0;
  int ack_total = 0;
  int late_ack_count = 0;
  logic [31:0] ack_rdata = '0;
  real ack_time_ns = 0.0;

  // Reset state
  bit core_reset_active = 1'b1;
  bit cfg_reset_active = 1'b1;
  longint core_reset_cycle = 0;
  longint core_release_cycle = 0;
  longint cfg_reset_cycle = 0;
  real core_reset_end_ns = 0.0;
  real cfg_reset_end_ns = 0.0;
  real cfg_edge_ns = 0.0;

  // Search progress seen through STATUS
  int state_last = STATE_IDLE;

  // Report a failure and stop
  function automatic void fail(input string message);
    $display("bench: FAIL at %0.3f ns (core cycle %0d, case %s): %s", $realtime, core_cycle, case_name, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // Draw a 32-bit random number (xorshift)
  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.0;
    end
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #(CFG_PHASE_NS);
    forever begin
      #(CFG_PERIOD_NS / 2.0);
      clk_cfg = ~clk_cfg;
    end
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge clk_cfg) begin
    cfg_cycle <= cfg_cycle + 1;
    cfg_edge_ns = $realtime;
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
  end

  // Tap driver
  function automatic void fill_tap_random();
    for (int word = 0; word < TAP_BITS / 32; word++) begin
      tap_data[32 * word +: 32] = random32();
    end
  endfunction

  // Drive the tap just after the bench's own actions of the same cycle
  initial begin
    forever begin
      @(posedge clk_core);
      #(DRIVE_NS + 10 * SETTLE_NS);
      case (tap_mode)
        TAP_HISTORY: begin
          if (history_sent >= history_pause_at || (history_sent > 0 && !history_gap_last && random_below(10) == 0)
              || (history_sent == HISTORY_BEATS - 1 && history_last_phase >= 0
                  && (core_cycle - core_release_cycle) % 8 != longint'(history_last_phase))) begin
            tap_valid = 1'b0;
            fill_tap_random();
            history_gap_last = 1'b1;
          end else begin
            tap_valid = 1'b1;
            tap_data = case_history[history_sent];
            history_sent = history_sent + 1;
            beat_count = beat_count + 1;
            history_gap_last = 1'b0;
            if (history_sent == 1) begin
              history_start_cycle = core_cycle;
            end
            if (history_sent == HISTORY_BEATS) begin
              tap_mode = TAP_STREAM;
            end
          end
        end
        TAP_STREAM: begin
          tap_valid = random_below(16) != 0;
          fill_tap_random();
          if (tap_valid) begin
            beat_count = beat_count + 1;
          end
        end
        TAP_NOISE: begin
          tap_valid = tap_force_valid || random32() < 32'h8000_0000;
          tap_force_valid = 1'b0;
          fill_tap_random();
        end
        default: begin
          tap_valid = 1'b0;
          fill_tap_random();
        end
      endcase
      beats_through[core_cycle[3:0]] = beat_count;
    end
  end

  // Result port monitor
  function automatic void record_result();
    if (!result_expected) begin
      fail("res_valid with no result due");
    end
    result_expected = 1'b0;
    result_count = result_count + 1;
    result_cycle = core_cycle;
    result_word = res_data;
    result_beats = beats_through[4'(core_cycle - 4)];
    result_time_ns = $realtime;
  endfunction

  always @(negedge clk_core) begin
    if (core_monitor_on) begin
      if (core_reset_active) begin
        if (core_cycle - core_reset_cycle >= CORE_RESET_GRACE) begin
          if (res_valid) begin
            fail("res_valid during core reset");
          end
          if (res_data != '0) begin
            fail($sformatf("res_data %h not cleared by core reset", res_data));
          end
          result_expected = 1'b0;
        end else if (res_valid) begin
          record_result();
        end
        res_data_last = res_data;
      end else if (res_valid) begin
        record_result();
        res_data_last = res_data;
      end else if (res_data != res_data_last) begin
        fail($sformatf("res_data changed from %h to %h without res_valid", res_data_last, res_data));
      end
    end
  end

  // Register port monitor
  always @(negedge clk_cfg) begin
    if (cfg_monitor_on) begin
      if (cfg_reset_active && cfg_cycle - cfg_reset_cycle >= CFG_RESET_GRACE) begin
        if (reg_ack) begin
          fail("reg_ack during cfg reset");
        end
        if (reg_rdata != '0) begin
          fail("reg_rdata not zero during cfg reset");
        end
      end else if (reg_ack) begin
        if (abandoned_pending) begin
          // The abandoned transfer ended before the reset reached the port logic
          abandoned_pending = 1'b0;
          late_ack_count = late_ack_count + 1;
        end else if (reg_outstanding) begin
          reg_outstanding = 1'b0;
          ack_total = ack_total + 1;
          ack_rdata = reg_rdata;
          ack_time_ns = $realtime;
        end else begin
          fail($sformatf("reg_ack with no transfer pending (rdata %h)", reg_rdata));
        end
      end else if (reg_rdata != '0) begin
        fail($sformatf("reg_rdata %h outside reg_ack", reg_rdata));
      end
    end
  end

  // Register transfers
  task automatic reg_access_now(input bit write, input logic [15:0] address, input logic [31:0] data,
                                output logic [31:0] rdata, output bit completed, input bit hold = 1'b0);
    int start_total;
    int waited;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_outstanding = 1'b1;
    transfer_abandoned = 1'b0;
    start_total = ack_total;
    waited = 0;
    while (ack_total == start_total && !transfer_abandoned) begin
      @(negedge clk_cfg);
      #(SETTLE_NS);
      waited = waited + 1;
      if (waited > REG_TIMEOUT_CYCLES) begin
        fail($sformatf("no reg_ack for %s of address %h", write ? "write" : "read", address));
      end
    end
    completed = ack_total != start_total;
    rdata = ack_rdata;
    if (completed && !hold) begin
      @(posedge clk_cfg);
      #(DRIVE_NS);
      reg_req = 1'b0;
    end
  endtask

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit completed, input bit hold = 1'b0);
    @(posedge clk_cfg);
    #(DRIVE_NS);
    reg_access_now(write, address, data, rdata, completed, hold);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit completed;
    reg_access(1'b1, address, data, rdata, completed);
    if (!completed) begin
      fail($sformatf("write of %h abandoned", address));
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    bit completed;
    reg_access(1'b0, address, '0, value, completed);
    if (!completed) begin
      fail($sformatf("read of %h abandoned", address));
    end
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value != expected) begin
      fail($sformatf("%s: address %h read %h, expected %h", what, address, value, expected));
    end
  endtask

  // Status
  task automatic read_status(output int state, output bit done, output bit refused);
    logic [31:0] value;
    read_register(ADDR_STATUS, value);
    if (value[31:5] != '0 || value[2:0] > 3'(STATE_DRAIN)) begin
      fail($sformatf("STATUS reads %h", value));
    end
    state = int'(value[2:0]);
    done = value[3];
    refused = value[4];
  endtask

  task automatic check_status(input int state_expected, input string what);
    int state;
    bit done;
    bit refused;
    read_status(state, done, refused);
    if (state != state_expected || done != done_expected || refused != refused_expected) begin
      fail($sformatf("%s: STATUS state %0d done %0d refused %0d, expected %0d %0d %0d", what, state, done,
                     refused, state_expected, done_expected, refused_expected));
    end
  endtask

  // Follow a search through STATUS: CAPTURE, SEARCH, FIT, then IDLE once the result is out
  task automatic poll_search();
    int state;
    bit done;
    bit refused;
    read_status(state, done, refused);
    if (refused != refused_expected) begin
      fail($sformatf("REFUSED reads %0d, expected %0d", refused, refused_expected));
    end
    if (state == STATE_IDLE) begin
      if (result_count == 0) begin
        fail("state IDLE before res_valid");
      end
      if (!done) begin
        fail("DONE not set with the result");
      end
    end else begin
      if (done) begin
        fail($sformatf("DONE set in state %0d", state));
      end
      if (state == STATE_DRAIN || state < state_last) begin
        fail($sformatf("state %0d after state %0d during a search", state, state_last));
      end
    end
    state_last = state;
  endtask

  // Wait in clk_core cycles
  task automatic wait_core(input longint cycles);
    repeat (cycles) @(posedge clk_core);
    #(DRIVE_NS);
  endtask

  task automatic wait_cfg(input longint cycles);
    repeat (cycles) @(posedge clk_cfg);
    #(DRIVE_NS);
  endtask

  // Move to the drive point of a clk_cfg cycle, unless already there
  task automatic align_cfg();
    real since_edge;
    since_edge = $realtime - cfg_edge_ns;
    if (since_edge < DRIVE_NS - SETTLE_NS || since_edge > DRIVE_NS + SETTLE_NS) begin
      @(posedge clk_cfg);
      #(DRIVE_NS);
    end
  endtask

  // Resets
  task automatic core_reset_pulse();
    rst_core_n = 1'b0;
    core_reset_active = 1'b1;
    core_reset_cycle = core_cycle;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #(DRIVE_NS);
    rst_core_n = 1'b1;
    core_reset_active = 1'b0;
    core_reset_end_ns = $realtime;
    core_release_cycle = core_cycle;
    config_value = '0;
    result_last = '0;
    done_expected = 1'b0;
    refused_expected = 1'b0;
    result_expected = 1'b0;
    tap_mode = TAP_NOISE;
    tap_force_valid = 1'b1;
  endtask

  task automatic cfg_reset_pulse();
    rst_cfg_n = 1'b0;
    cfg_reset_active = 1'b1;
    cfg_reset_cycle = cfg_cycle;
    if (reg_outstanding) begin
      reg_outstanding = 1'b0;
      abandoned_pending = 1'b1;
      transfer_abandoned = 1'b1;
    end
    reg_req = 1'b0;
    repeat (CFG_RESET_CYCLES) @(posedge clk_cfg);
    #(DRIVE_NS);
    rst_cfg_n = 1'b1;
    cfg_reset_active = 1'b0;
    abandoned_pending = 1'b0;
    cfg_reset_end_ns = $realtime;
  endtask

  task automatic both_reset_pulse();
    fork
      core_reset_pulse();
      cfg_reset_pulse();
    join
  endtask

  // Power-up reset, both inputs at their lengths above
  task automatic power_up();
    fork
      begin
        repeat (CORE_RESET_CYCLES - 1) @(posedge clk_core);
        @(negedge clk_core);
        if (res_valid || res_data != '0) begin
          fail("result port not cleared by the power-up reset");
        end
        @(posedge clk_core);
        #(DRIVE_NS);
        rst_core_n = 1'b1;
        core_reset_active = 1'b0;
        core_release_cycle = core_cycle;
        res_data_last = res_data;
        core_monitor_on = 1'b1;
      end
      begin
        repeat (CFG_RESET_CYCLES - 1) @(posedge clk_cfg);
        @(negedge clk_cfg);
        if (reg_ack || reg_rdata != '0) begin
          fail("register port not cleared by the power-up reset");
        end
        @(posedge clk_cfg);
        #(DRIVE_NS);
        rst_cfg_n = 1'b1;
        cfg_reset_active = 1'b0;
        cfg_monitor_on = 1'b1;
      end
    join
    $display("bench: power-up reset released at %0.1f ns", $realtime);
  endtask

  // Passes of 8 x SLOTS hypotheses
  function automatic longint passes_for(input logic [63:0] total);
    return longint'((total + 64'(8 * SLOTS - 1)) / 64'(8 * SLOTS));
  endfunction

  // Case files
  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"cannot read ", path});
    end
    $fclose(handle);
  endtask

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    require_file({folder, "pattern.hex"});
    require_file({folder, "history.hex"});
    require_file({folder, "expect.hex"});
    $readmemh({folder, "pattern.hex"}, case_pattern);
    $readmemh({folder, "history.hex"}, case_history);
    $readmemh({folder, "expect.hex"}, case_expect);
    case_name = name;
    passes_expected = passes_for(case_expect[EXPECT_TOTAL]);
  endtask

  // Write the pattern store words that the search reads and that differ from what the store holds
  task automatic write_store();
    for (int word = 0; word < 2 * int'(case_expect[EXPECT_CONFIG]) + 2; word++) begin
      if (!store_known[word] || store_shadow[word] != case_pattern[word]) begin
        write_register(ADDR_PATTERN + 16'(2 * word), case_pattern[word][31:0]);
        write_register(ADDR_PATTERN + 16'(2 * word + 1), case_pattern[word][63:32]);
        store_shadow[word] = case_pattern[word];
        store_known[word] = 1'b1;
      end
    end
  endtask

  task automatic check_store_word(input int word, input string what);
    check_register(ADDR_PATTERN + 16'(2 * word), store_shadow[word][31:0], what);
    check_register(ADDR_PATTERN + 16'(2 * word + 1), store_shadow[word][63:32], what);
  endtask

  task automatic check_store_sample(input int count, input string what);
    int checked;
    checked = 0;
    for (int tries = 0; tries < 64 && checked < count; tries++) begin
      int word;
      word = random_below(128);
      if (store_known[word]) begin
        check_store_word(word, what);
        checked = checked + 1;
      end
    end
  endtask

  // Result word for reference beat N: next pilot offset and pilot index of the winner
  function automatic logic [63:0] expected_result(input longint beats);
    longint period;
    longint hypothesis;
    longint offset;
    longint phase;
    longint span;
    longint position;
    longint quotient;
    longint remainder;
    longint pilot_count;
    logic [63:0] word;
    period = longint'(case_expect[EXPECT_PERIOD]);
    hypothesis = longint'(case_expect[EXPECT_HYP]);
    offset = hypothesis >> 4;
    phase = hypothesis & 15;
    span = 16 * period;
    position = (64 * beats - offset) % span;
    if (position < 0) begin
      position = position + span;
    end
    quotient = position / period;
    remainder = position % period;
    pilot_count = quotient + (remainder > 0 ? 1 : 0);
    word = case_expect[EXPECT_RESULT];
    word[39:32] = 8'(remainder == 0 ? 0 : period - remainder);
    word[43:40] = 4'((phase + pilot_count) % 16);
    return word;
  endfunction

  // Bench model of the search and fit, for scenarios the bench builds itself
  int model_field [4096][4];
  longint model_angle_step [16];
  longint model_runner_metric = 0;
  longint model_runner_scale = 0;
  bit frequency_tie = 1'b0;
  bit phase_tie = 1'b0;

  function automatic int clamp(input int value, input int low, input int high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  function automatic void model_config(input int index, output int period, output int seglen, output int segments);
    period = clamp(int'(case_pattern[2 * index][8:0]), 16, 256);
    seglen = clamp(int'(case_pattern[2 * index][20:16]), 4, 16);
    segments = 4096 / (period * seglen);
  endfunction

  // Round a quotient to the nearest integer, ties to even
  function automatic longint round_half_even(input longint numerator, input longint denominator);
    longint quotient;
    longint remainder;
    if (denominator < 0) begin
      numerator = -numerator;
      denominator = -denominator;
    end
    quotient = numerator / denominator;
    remainder = numerator % denominator;
    if (remainder < 0) begin
      quotient = quotient - 1;
      remainder = remainder + denominator;
    end
    if (2 * remainder > denominator || (2 * remainder == denominator && quotient % 2 != 0)) begin
      quotient = quotient + 1;
    end
    return quotient;
  endfunction

  // Quotient exactly halfway between two integers
  function automatic bit is_tie(input longint numerator, input longint denominator);
    longint remainder;
    remainder = numerator % denominator;
    return remainder != 0 && 2 * (remainder < 0 ? -remainder : remainder) == (denominator < 0 ? -denominator : denominator);
  endfunction

  // Segment sums of one hypothesis
  function automatic void model_sums(input int index, input int hypothesis, output longint sum_i [64],
                                     output longint sum_q [64], output int segments);
    int period;
    int seglen;
    int offset;
    int phase;
    logic [63:0] pattern;
    model_config(index, period, seglen, segments);
    pattern = case_pattern[2 * index + 1];
    offset = hypothesis >> 4;
    phase = hypothesis & 15;
    for (int segment = 0; segment < segments; segment++) begin
      sum_i[segment] = 0;
      sum_q[segment] = 0;
      for (int pilot = segment * seglen; pilot < (segment + 1) * seglen; pilot++) begin
        int symbol;
        logic [3:0] signs;
        int a_x;
        int b_x;
        int a_y;
        int b_y;
        symbol = offset + pilot * period;
        signs = pattern[4 * ((phase + pilot) % 16) +: 4];
        a_x = signs[0] ? -1 : 1;
        b_x = signs[1] ? -1 : 1;
        a_y = signs[2] ? -1 : 1;
        b_y = signs[3] ? -1 : 1;

        // Multiply by the conjugate of the pilot a + jb and add the polarizations
        sum_i[segment] += a_x * model_field[symbol][0] + b_x * model_field[symbol][1]
                        + a_y * model_field[symbol][2] + b_y * model_field[symbol][3];
        sum_q[segment] += a_x * model_field[symbol][1] - b_x * model_field[symbol][0]
                        + a_y * model_field[symbol][3] - b_y * model_field[symbol][2];
      end
    end
  endfunction

  // Angle of a segment sum, vectoring CORDIC in 2^20 units of a turn
  function automatic longint model_angle(input longint sum_i, input longint sum_q);
    longint x;
    longint y;
    longint z;
    longint next_x;
    if (sum_i == 0 && sum_q == 0) begin
      return 0;
    end
    x = sum_i * 64;
    y = sum_q * 64;
    z = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 64'sd524288;
    end
    for (int step = 0; step < 16; step++) begin
      if (y >= 0) begin
        next_x = x + (y >>> step);
        y = y - (x >>> step);
        z = z + model_angle_step[step];
      end else begin
        next_x = x - (y >>> step);
        y = y + (x >>> step);
        z = z - model_angle_step[step];
      end
      x = next_x;
    end
    return round_half_even(z, 16) & 65535;
  endfunction

  // Search every configuration, fit the winner and fill the expected values
  function automatic void model_search(input int last_config);
    longint sum_i [64];
    longint sum_q [64];
    longint angle [64];
    longint unwrapped [64];
    longint best_metric;
    longint best_scale;
    longint total;
    longint frequency;
    longint phase;
    int best_config;
    int best_hypothesis;
    int segments;
    int period;
    int seglen;
    longint frequency_numerator;
    longint frequency_denominator;
    longint phase_numerator;
    bit single;

    // Unpack the history
    for (int symbol = 0; symbol < 4096; symbol++) begin
      logic [23:0] word;
      word = case_history[symbol / 64][24 * (symbol % 64) +: 24];
      model_field[symbol][0] = int'($signed(word[5:0]));
      model_field[symbol][1] = int'($signed(word[11:6]));
      model_field[symbol][2] = int'($signed(word[17:12]));
      model_field[symbol][3] = int'($signed(word[23:18]));
    end

    // Compare M / S by cross-multiplication, ties to the earlier hypothesis
    best_metric = 0;
    best_scale = 0;
    model_runner_metric = 0;
    model_runner_scale = 0;
    best_config = 0;
    best_hypothesis = 0;
    total = 0;
    for (int index = 0; index <= last_config; index++) begin
      longint scale;
      model_config(index, period, seglen, segments);
      scale = segments * seglen * seglen;
      total += 16 * period;
      for (int hypothesis = 0; hypothesis < 16 * period; hypothesis++) begin
        longint metric;
        model_sums(index, hypothesis, sum_i, sum_q, segments);
        metric = 0;
        for (int segment = 0; segment < segments; segment++) begin
          metric += sum_i[segment] * sum_i[segment] + sum_q[segment] * sum_q[segment];
        end
        if (best_scale == 0 || metric * best_scale > best_metric * scale) begin
          model_runner_metric = best_metric;
          model_runner_scale = best_scale;
          best_metric = metric;
          best_scale = scale;
          best_config = index;
          best_hypothesis = hypothesis;
        end else if (model_runner_scale == 0 || metric * model_runner_scale > model_runner_metric * scale) begin
          model_runner_metric = metric;
          model_runner_scale = scale;
        end
      end
    end

    // Fit frequency and phase on the winner's segment angles
    model_config(best_config, period, seglen, segments);
    model_sums(best_config, best_hypothesis, sum_i, sum_q, segments);
    for (int segment = 0; segment < segments; segment++) begin
      angle[segment] = model_angle(sum_i[segment], sum_q[segment]);
    end
    single = segments == 1;
    frequency_tie = 1'b0;
    phase_tie = 1'b0;
    if (single) begin
      frequency = 0;
      phase = angle[0];
    end else begin
      longint sum_x;
      longint sum_xx;
      longint sum_y;
      longint sum_xy;
      longint divisor;
      unwrapped[0] = angle[0] >= 32768 ? angle[0] - 65536 : angle[0];
      for (int segment = 1; segment < segments; segment++) begin
        longint step;
        step = (angle[segment] - angle[segment - 1]) & 65535;
        if (step >= 32768) begin
          step = step - 65536;
        end
        unwrapped[segment] = unwrapped[segment - 1] + step;
      end
      sum_x = 0;
      sum_xx = 0;
      sum_y = 0;
      sum_xy = 0;
      for (int segment = 0; segment < segments; segment++) begin
        sum_x += segment;
        sum_xx += segment * segment;
        sum_y += unwrapped[segment];
        sum_xy += segment * unwrapped[segment];
      end
      divisor = segments * sum_xx - sum_x * sum_x;
      frequency_numerator = 64 * (segments * sum_xy - sum_x * sum_y);
      frequency_denominator = divisor * seglen * period;
      frequency = round_half_even(frequency_numerator, frequency_denominator);
      if (frequency > 32767 || frequency < -32768) begin
        fail($sformatf("bench model: frequency %0d out of range", frequency));
      end
      phase_numerator = sum_y * sum_xx - sum_x * sum_xy;
      phase = round_half_even(phase_numerator, divisor) & 65535;
      frequency_tie = is_tie(frequency_numerator, frequency_denominator);
      phase_tie = is_tie(phase_numerator, divisor);
    end

    case_expect[EXPECT_CONFIG] = 64'(last_config);
    case_expect[EXPECT_CFG] = 64'(best_config);
    case_expect[EXPECT_HYP] = 64'(best_hypothesis);
    case_expect[EXPECT_PERIOD] = 64'(period);
    case_expect[EXPECT_SEGLEN] = 64'(seglen);
    case_expect[EXPECT_RESULT] = 64'(frequency & 65535) | (64'(phase) << 16) | (64'(best_config) << 44)
                               | (64'(single) << 50);
    case_expect[EXPECT_METRIC] = 64'(best_metric);
    case_expect[EXPECT_SCALE] = 64'(best_scale);
    case_expect[EXPECT_TOTAL] = 64'(total);
    passes_expected = passes_for(case_expect[EXPECT_TOTAL]);
  endfunction

  // Search steps
  task automatic arm_search();
    tap_mode = TAP_HOLD;
    wait_core(2);
    write_register(ADDR_CONTROL, CONTROL_ARM);
    done_expected = 1'b0;
    check_status(STATE_CAPTURE, "after ARM");
    state_last = STATE_CAPTURE;
    result_count = 0;
    result_expected = 1'b1;
    @(posedge clk_core);
    #(SETTLE_NS);
    history_sent = 0;
    history_gap_last = 1'b0;
    beat_count = 0;
    tap_mode = TAP_HISTORY;
  endtask

  task automatic start_search(input string name);
    load_case(name);
    write_store();
    write_register(ADDR_CONFIG, 32'(case_expect[EXPECT_CONFIG]));
    config_value = 32'(case_expect[EXPECT_CONFIG]);
    arm_search();
  endtask

  function automatic longint search_limit();
    return 6000 + passes_expected * (PASS_CYCLES + 80);
  endfunction

  task automatic wait_result();
    longint limit;
    limit = core_cycle + search_limit();
    while (result_count == 0) begin
      if (core_cycle > limit) begin
        fail($sformatf("no result after %0d cycles", search_limit()));
      end
      poll_search();
      wait_core(64);
    end
  endtask

  task automatic check_result(input string what);
    logic [63:0] expected;
    logic [31:0] value;
    expected = expected_result(result_beats);
    if (result_word != expected) begin
      fail($sformatf("%s: res_data %h, expected %h (reference beat %0d, cycle %0d)", what, result_word, expected,
                     result_beats, result_cycle));
    end
    result_last = result_word;
    done_expected = 1'b1;
    wait_core(8);
    if (result_count != 1) begin
      fail($sformatf("%s: %0d result pulses", what, result_count));
    end
    check_status(STATE_IDLE, what);
    check_register(ADDR_RESULT_LO, result_word[31:0], {what, ": RESULT_LO"});
    check_register(ADDR_RESULT_HI, result_word[63:32], {what, ": RESULT_HI"});
    check_register(ADDR_PASSES, 32'(passes_expected), {what, ": PASSES"});
    check_register(ADDR_SEARCH_CYCLES, 32'(PASS_CYCLES * (passes_expected - 1)), {what, ": SEARCH_CYCLES"});
    check_register(ADDR_CONFIG, config_value, {what, ": CONFIG"});
    read_register(ADDR_ID, value);
    if (value != ID_VALUE) begin
      fail($sformatf("%s: ID reads %h", what, value));
    end
    tap_mode = TAP_NOISE;
  endtask

  task automatic full_search(input string name);
    start_search(name);
    wait_result();
    check_result({"case ", name});
    $display("bench: case %s: pass, configuration %0d h %0d (P %0d, L %0d, metric %0d over %0d), %0d passes, result %h",
             name, case_expect[EXPECT_CFG], case_expect[EXPECT_HYP], case_expect[EXPECT_PERIOD],
             case_expect[EXPECT_SEGLEN], case_expect[EXPECT_METRIC], case_expect[EXPECT_SCALE], passes_expected,
             result_word);
  endtask

  // Idle checks after a core reset
  task automatic check_after_core_reset(input string what);
    check_status(STATE_IDLE, what);
    check_register(ADDR_CONFIG, 32'h0, {what, ": CONFIG"});
    check_register(ADDR_RESULT_LO, 32'h0, {what, ": RESULT_LO"});
    check_register(ADDR_RESULT_HI, 32'h0, {what, ": RESULT_HI"});
    check_register(ADDR_ID, ID_VALUE, {what, ": ID"});
  endtask

  // Watch for a stray result while the engine should stay idle
  task automatic watch_idle(input longint cycles, input string what);
    longint limit;
    limit = core_cycle + cycles;
    while (core_cycle < limit) begin
      check_status(STATE_IDLE, what);
      wait_core(150);
    end
    if (result_count != 0) begin
      fail({what, ": result after reset"});
    end
  endtask

  // Test: sustained workload
  task automatic test_workload();
    logic [31:0] passes;
    logic [31:0] cycles;
    real start_ns;
    start_search("workload");
    start_ns = $realtime;
    wait_result();
    check_result("case workload");
    read_register(ADDR_PASSES, passes);
    read_register(ADDR_SEARCH_CYCLES, cycles);
    if (passes < 2) begin
      fail("workload needs more than one pass");
    end
    $display("bench: case workload: pass, %0d hypotheses in %0d passes, %0d cycles from first to last pass",
             case_expect[EXPECT_TOTAL], passes, cycles);
    $display("FIGURE pass_cycles %0d", cycles / (passes - 1));
    $display("FIGURE pass_hypotheses %0d", case_expect[EXPECT_TOTAL] / passes);
    $display("FIGURE cycles %0d", result_cycle - history_start_cycle);
    $display("FIGURE workload_start_ns %0d", longint'(start_ns));
    $display("FIGURE workload_end_ns %0d", longint'(result_time_ns));

    // Partly filled pass over the metrics left by the workload
    full_search("partial_pass");
  endtask

  // Test: cases
  task automatic test_cases();
    string names [9] = '{"basic", "single_segment", "zero_capture", "equal_peaks", "mixed_p_l", "normalized",
                         "same_period", "derotation", "frequency_limit"};
    foreach (names[index]) begin
      full_search(names[index]);
    end
  endtask

  // Test: first search and accesses straight after each reset
  task automatic test_after_reset();
    logic [31:0] value;
    bit completed;

    // Read in the first cycle after the power-up reset
    align_cfg();
    reg_access_now(1'b0, ADDR_ID, '0, value, completed);
    if (value != ID_VALUE) begin
      fail($sformatf("first read after power-up reads ID %h", value));
    end
    $display("bench: read in the first cycle after power-up: pass");

    // Partly filled pass with no search before it
    full_search("partial_pass");

    // Core reset alone, then CONFIG and ARM at once
    @(posedge clk_core);
    #(DRIVE_NS);
    core_reset_pulse();
    @(posedge clk_cfg);
    #(DRIVE_NS);
    reg_access_now(1'b1, ADDR_CONFIG, 32'(case_expect[EXPECT_CONFIG]), value, completed);
    if (!completed) begin
      fail("CONFIG write after core reset abandoned");
    end
    config_value = 32'(case_expect[EXPECT_CONFIG]);
    arm_search();
    wait_result();
    check_result("search armed right after core reset");
    $display("bench: write in the first cycle after core reset, then a search: pass");

    // Cfg reset alone, then a read at once
    @(posedge clk_cfg);
    #(DRIVE_NS);
    cfg_reset_pulse();
    reg_access_now(1'b0, ADDR_CONFIG, '0, value, completed);
    if (value != config_value) begin
      fail($sformatf("first read after cfg reset reads CONFIG %h, expected %h", value, config_value));
    end
    check_status(STATE_IDLE, "after cfg reset");
    check_register(ADDR_RESULT_LO, result_last[31:0], "RESULT_LO after cfg reset");
    $display("bench: read in the first cycle after cfg reset: pass");

    // Both resets, then a read at once
    @(posedge clk_cfg);
    #(DRIVE_NS);
    both_reset_pulse();
    align_cfg();
    reg_access_now(1'b0, ADDR_STATUS, '0, value, completed);
    if (value != 32'h0) begin
      fail($sformatf("first read after both resets reads STATUS %h", value));
    end
    check_after_core_reset("after both resets");
    $display("bench: read in the first cycle after both resets: pass");
  endtask

  // Core reset at a chosen cycle of a search, then no result and a clean idle engine
  task automatic reset_search_at(input string name, input int state_wanted, input longint delay, input string what);
    int state;
    bit done;
    bit refused;
    longint limit;
    start_search(name);
    limit = core_cycle + search_limit();
    if (state_wanted != STATE_CAPTURE) begin
      do begin
        read_status(state, done, refused);
        if (core_cycle > limit) begin
          fail($sformatf("%s: state %0d never seen", what, state_wanted));
        end
      end while (state != state_wanted);
    end
    wait_core(delay);
    if (result_count != 0) begin
      fail($sformatf("%s: result came before the reset", what));
    end
    core_reset_pulse();
    check_register(ADDR_STATUS, 32'h0, {what, ": STATUS in the first cycle after reset"});
    check_after_core_reset(what);
    watch_idle(IDLE_WATCH_CYCLES, what);
    check_store_sample(2, {what, ": pattern store"});
    $display("bench: core reset %s: pass", what);
  endtask

  // Test: core reset alone at each phase of the engine
  task automatic test_core_reset();
    int word_stop;
    int offset;
    int span;

    // During pattern loading
    load_case("basic");
    write_store();
    load_case("partial_pass");
    word_stop = random_range(0, 2 * int'(case_expect[EXPECT_CONFIG]) + 1);
    for (int word = 0; word < word_stop; word++) begin
      write_register(ADDR_PATTERN + 16'(2 * word), case_pattern[word][31:0]);
      write_register(ADDR_PATTERN + 16'(2 * word + 1), case_pattern[word][63:32]);
      store_shadow[word] = case_pattern[word];
      store_known[word] = 1'b1;
    end
    fork
      begin
        logic [31:0] value;
        bit completed;
        reg_access(1'b1, ADDR_PATTERN + 16'(2 * word_stop), case_pattern[word_stop][31:0], value, completed);
        reg_access(1'b1, ADDR_PATTERN + 16'(2 * word_stop + 1), case_pattern[word_stop][63:32], value, completed);
      end
      begin
        wait_cfg(random_range(2, 12));
        core_reset_pulse();
      end
    join
    check_register(ADDR_PATTERN + 16'(2 * word_stop + 1), case_pattern[word_stop][63:32],
              "pattern write carried over core reset");
    store_known[word_stop] = 1'b0;
    check_after_core_reset("core reset while loading patterns");
    for (int word = 0; word < word_stop; word++) begin
      check_store_word(word, "pattern store after core reset");
    end
    $display("bench: core reset during pattern loading: pass");

    // During capture
    reset_search_at("same_period", STATE_CAPTURE, random_range(5, 70), "during capture");

    // Mid-replay, in the load gap and at a random point of the search
    load_case("same_period");
    span = int'(passes_expected - 1) * PASS_CYCLES;
    offset = random_range(0, PASS_CYCLES - 1);
    reset_search_at("same_period", STATE_SEARCH, offset, $sformatf("in search cycle %0d", offset));
    offset = random_range(1, int'(passes_expected) - 1) * PASS_CYCLES - random_range(1, 22);
    reset_search_at("same_period", STATE_SEARCH, offset, $sformatf("in search cycle %0d", offset));
    offset = random_range(0, span);
    reset_search_at("same_period", STATE_SEARCH, offset, $sformatf("in search cycle %0d", offset));

    // During the fit
    offset = random_range(0, 400);
    reset_search_at("same_period", STATE_FIT, offset, $sformatf("in fit cycle %0d", offset));

    // Clean search with the pattern store kept
    full_search("same_period");
  endtask

  // Random register traffic that leaves the expected state alone
  task automatic random_transfer(output bit completed);
    logic [31:0] value;
    int choice;
    choice = random_below(6);
    case (choice)
      0: begin
        reg_access(1'b0, ADDR_ID, '0, value, completed);
        if (completed && value != ID_VALUE) begin
          fail($sformatf("ID reads %h", value));
        end
      end
      1: begin
        reg_access(1'b0, ADDR_CONFIG, '0, value, completed);
        if (completed && value != config_value) begin
          fail($sformatf("CONFIG reads %h, expected %h", value, config_value));
        end
      end
      2: begin
        reg_access(1'b0, ADDR_RESULT_HI, '0, value, completed);
        if (completed && result_count == 0 && value != result_last[63:32]) begin
          fail($sformatf("RESULT_HI reads %h, expected %h", value, result_last[63:32]));
        end
      end
      3: begin
        reg_access(1'b1, 16'h0040 + 16'(random_below(64)), random32(), value, completed);
      end
      4: begin
        reg_access(1'b1, ADDR_STATUS, 32'h0, value, completed);
      end
      default: begin
        reg_access(1'b0, ADDR_STATUS, '0, value, completed);
        if (completed && (value[31:5] != '0 || value[4] != refused_expected)) begin
          fail($sformatf("STATUS reads %h", value));
        end
      end
    endcase
  endtask

  // Test: cfg reset alone during register traffic, with a search running
  task automatic test_cfg_reset();
    logic [31:0] value;
    bit completed;
    int resets;
    longint limit;
    string outcome;
    start_search("same_period");
    limit = core_cycle + search_limit();
    resets = 0;
    while (result_count == 0) begin
      if (core_cycle > limit) begin
        fail("no result under cfg resets");
      end
      if (resets < 6 && random_below(4) == 0) begin
        bit transfer_done;
        int delay;
        int late_before;
        delay = random_range(0, 8);
        late_before = late_ack_count;
        fork
          random_transfer(transfer_done);
          begin
            wait (reg_req == 1'b1);
            wait_cfg(delay);
            cfg_reset_pulse();
          end
        join
        reg_access_now(1'b0, ADDR_ID, '0, value, completed);
        if (value != ID_VALUE) begin
          fail($sformatf("first read after cfg reset reads ID %h", value));
        end
        resets = resets + 1;
        if (transfer_done) begin
          outcome = "acknowledged before the reset";
        end else if (late_ack_count != late_before) begin
          outcome = "acknowledged as the reset began";
        end else begin
          outcome = "abandoned";
        end
        $display("bench: cfg reset %0d cycles into a transfer (%s): pass", delay, outcome);
      end else begin
        random_transfer(completed);
      end
    end
    if (resets == 0) begin
      fail("search ended before any cfg reset");
    end
    check_result("search under cfg resets");
    $display("bench: search under %0d cfg resets: pass", resets);

    // Request raised during the reset is served once the reset ends
    fork
      begin
        @(posedge clk_cfg);
        #(DRIVE_NS);
        cfg_reset_pulse();
      end
      begin
        wait_cfg(2);
        reg_access_now(1'b0, ADDR_RESULT_LO, '0, value, completed);
      end
    join
    if (!completed || value != result_last[31:0]) begin
      fail($sformatf("read raised during cfg reset returns %h", value));
    end
    if (ack_time_ns < cfg_reset_end_ns) begin
      fail("read acknowledged during cfg reset");
    end
    $display("bench: request raised during cfg reset: pass");
  endtask

  // Test: both resets from a random state
  task automatic test_both_resets();
    string names [3] = '{"basic", "same_period", "frequency_limit"};
    foreach (names[index]) begin
      longint delay;
      bit stop;
      start_search(names[index]);
      delay = longint'(random_below(int'(passes_expected * PASS_CYCLES + 1200)));
      stop = 1'b0;
      fork
        begin
          bit completed;
          while (!stop) begin
            random_transfer(completed);
          end
        end
        begin
          wait_core(delay);
          @(posedge clk_cfg);
          #(DRIVE_NS);
          both_reset_pulse();
          stop = 1'b1;
        end
      join
      if (result_count != 0 && result_word != expected_result(result_beats)) begin
        fail($sformatf("res_data %h before both resets, expected %h", result_word, expected_result(result_beats)));
      end
      result_count = 0;
      check_register(ADDR_STATUS, 32'h0, "first read after both resets");
      check_after_core_reset("after both resets");
      watch_idle(IDLE_WATCH_CYCLES, "after both resets");
      check_store_sample(2, "pattern store after both resets");
      $display("bench: both resets %0d cycles after history start: pass", delay);
    end
    full_search("basic");
  endtask

  // Core reset in a given clk_core cycle of a CONFIG write or read
  // A transfer acknowledged before the reset ends was carried out before it, and one acknowledged later after it.
  localparam logic [31:0] SWEEP_OLD = 32'h2A;

  task automatic sweep_core_reset(input int step, input bit write);
    logic [31:0] written;
    logic [31:0] seen;
    logic [31:0] expected;
    bit completed;
    written = 32'(random_range(1, 41));
    write_register(ADDR_CONFIG, SWEEP_OLD);
    fork
      reg_access(write, ADDR_CONFIG, written, seen, completed);
      begin
        wait (reg_req == 1'b1);
        @(posedge clk_core);
        wait_core(step);
        core_reset_pulse();
      end
    join
    if (!completed) begin
      fail("transfer lost over core reset");
    end
    if (write) begin
      expected = ack_time_ns > core_reset_end_ns ? written : 32'h0;
    end else begin
      expected = ack_time_ns > core_reset_end_ns ? 32'h0 : SWEEP_OLD;
      if (seen != expected) begin
        fail($sformatf("core reset at step %0d: read returns %h, expected %h", step, seen, expected));
      end
      expected = 32'h0;
    end
    check_register(ADDR_CONFIG, expected, $sformatf("core reset at step %0d of a transfer", step));
    config_value = expected;
  endtask

  // Cfg reset, or both resets, in a given clk_cfg cycle of a CONFIG write or read, then a read at once
  task automatic sweep_cfg_reset(input int step, input bit write, input bit both);
    logic [31:0] written;
    logic [31:0] seen;
    logic [31:0] value;
    bit completed;
    bit acknowledged;
    written = 32'(random_range(1, 41));
    write_register(ADDR_CONFIG, SWEEP_OLD);
    fork
      reg_access(write, ADDR_CONFIG, written, seen, acknowledged);
      begin
        wait (reg_req == 1'b1);
        wait_cfg(step);
        if (both) begin
          both_reset_pulse();
        end else begin
          cfg_reset_pulse();
        end
      end
    join
    if (acknowledged && !write && seen != SWEEP_OLD) begin
      fail($sformatf("read before cfg reset returns %h", seen));
    end

    // The abandoned write may or may not have been carried out
    align_cfg();
    reg_access_now(1'b0, ADDR_CONFIG, '0, value, completed);
    if (both) begin
      if (value != 32'h0) begin
        fail($sformatf("both resets at step %0d: CONFIG reads %h", step, value));
      end
    end else if (acknowledged && write) begin
      if (value != written) begin
        fail($sformatf("cfg reset at step %0d: acknowledged write left CONFIG %h", step, value));
      end
    end else if (value != SWEEP_OLD && !(write && value == written)) begin
      fail($sformatf("cfg reset at step %0d: CONFIG reads %h", step, value));
    end
    config_value = value;
  endtask

  // Test: each reset in each cycle of a register transfer
  task automatic test_transfer_sweep();
    logic [31:0] value;
    bit completed;
    int length;
    real request_ns;

    // Measure one transfer
    @(posedge clk_cfg);
    #(DRIVE_NS);
    request_ns = $realtime;
    reg_access_now(1'b0, ADDR_CONFIG, '0, value, completed);
    length = int'((ack_time_ns - request_ns) / CFG_PERIOD_NS) + 1;
    $display("bench: a register read takes %0d clk_cfg cycles", length);

    // Sweep each reset over the transfer, alternating writes and reads
    for (int step = 0; step <= 4 * (length + 2); step++) begin
      sweep_core_reset(step, step[0]);
    end
    $display("bench: core reset in every clk_core cycle of a transfer: pass");
    for (int step = 0; step <= length + 2; step++) begin
      sweep_cfg_reset(step, step[0], 1'b0);
    end
    $display("bench: cfg reset in every clk_cfg cycle of a transfer: pass");
    for (int step = 0; step <= length + 2; step++) begin
      sweep_cfg_reset(step, !step[0], 1'b1);
    end
    $display("bench: both resets in every clk_cfg cycle of a transfer: pass");
  endtask

  // Abort a search in a given state and check DRAIN then IDLE
  // A probe read from a register port left quiet for QUIET_NS crosses to the core as fast as the ABORT did, so its
  // request time, taken from the ABORT's, places it within a few cycles of the end of DRAIN.
  localparam int ABORT_PROBE_DRAIN = 0;
  localparam int ABORT_PROBE_IDLE = 1;
  localparam int ABORT_REPEAT_ABORT = 2;
  localparam int ABORT_REPEAT_ARM = 3;
  localparam real QUIET_NS = 64.0;

  task automatic abort_in_state(input int state_wanted, input int delay_limit, input logic [31:0] command,
                                input int mode, input string what);
    int state;
    bit done;
    bit refused;
    longint limit;
    real abort_ns;
    real probe_ns;
    logic [31:0] value;
    bit completed;
    if (state_wanted == STATE_CAPTURE) begin
      history_pause_at = random_range(1, HISTORY_BEATS - 1);
    end
    start_search("basic");
    limit = core_cycle + search_limit();
    while (state_wanted != STATE_CAPTURE) begin
      read_status(state, done, refused);
      if (core_cycle > limit || result_count != 0) begin
        fail($sformatf("%s: state %0d never seen", what, state_wanted));
      end
      if (state == state_wanted) begin
        break;
      end
    end

    // Send ABORT from a quiet register port
    wait_cfg(int'(QUIET_NS / CFG_PERIOD_NS) + random_range(0, delay_limit / 4));
    abort_ns = $realtime;
    reg_access_now(1'b1, ADDR_CONTROL, command, value, completed);
    result_expected = 1'b0;
    history_pause_at = HISTORY_BEATS;

    // Probe 8 cycles before or after the end of DRAIN
    if (mode == ABORT_PROBE_DRAIN || mode == ABORT_PROBE_IDLE) begin
      probe_ns = abort_ns + (mode == ABORT_PROBE_IDLE ? DRAIN_CYCLES + 8 : DRAIN_CYCLES - 8) * core_period_ns;
      if ($realtime + QUIET_NS > probe_ns) begin
        fail($sformatf("%s: register port too slow to probe DRAIN", what));
      end
      while ($realtime < probe_ns) begin
        wait_cfg(1);
      end
      check_status(mode == ABORT_PROBE_IDLE ? STATE_IDLE : STATE_DRAIN,
                   $sformatf("%s: %0.1f ns after ABORT", what, $realtime - abort_ns));
    end

    // Repeat a command late in DRAIN, which must change nothing: a second DRAIN would outlast the probe
    if (mode == ABORT_REPEAT_ABORT || mode == ABORT_REPEAT_ARM) begin
      check_status(STATE_DRAIN, {what, ": after ABORT"});
      while ($realtime < abort_ns + (DRAIN_CYCLES - 48) * core_period_ns) begin
        wait_cfg(1);
      end
      write_register(ADDR_CONTROL, mode == ABORT_REPEAT_ABORT ? CONTROL_ABORT : CONTROL_ARM);
      probe_ns = $realtime + QUIET_NS;
      if (probe_ns < abort_ns + (DRAIN_CYCLES + 8) * core_period_ns) begin
        probe_ns = abort_ns + (DRAIN_CYCLES + 8) * core_period_ns;
      end
      while ($realtime < probe_ns) begin
        wait_cfg(1);
      end
      check_status(STATE_IDLE, $sformatf("%s: %0.1f ns after ABORT", what, $realtime - abort_ns));
    end
    check_register(ADDR_RESULT_LO, result_last[31:0], {what, ": RESULT_LO"});
    check_register(ADDR_RESULT_HI, result_last[63:32], {what, ": RESULT_HI"});
    watch_idle(IDLE_WATCH_CYCLES, what);
    $display("bench: ABORT %s: pass", what);
  endtask

  // Test: register map and commands
  task automatic test_registers();
    logic [31:0] value;
    bit completed;
    logic [15:0] unlisted [8] = '{16'h0008, 16'h000F, 16'h00FF, 16'h0200, 16'h1003, 16'h8000, 16'h8101, 16'hFFFF};
    int edge_words [10] = '{0, 1, 5, 7, 9, 62, 63, 64, 126, 127};
    int state;
    bit done;
    bit refused;

    // Reset values
    check_register(ADDR_ID, ID_VALUE, "ID");
    check_register(ADDR_STATUS, 32'h0, "STATUS after reset");
    check_register(ADDR_CONFIG, 32'h0, "CONFIG after reset");
    check_register(ADDR_RESULT_LO, 32'h0, "RESULT_LO after reset");
    check_register(ADDR_RESULT_HI, 32'h0, "RESULT_HI after reset");
    check_register(ADDR_CONTROL, 32'h0, "CONTROL");

    // Writable fields
    write_register(ADDR_CONFIG, 32'hFFFF_FFC5);
    check_register(ADDR_CONFIG, 32'h05, "CONFIG field");
    write_register(ADDR_CONFIG, 32'h3A);
    check_register(ADDR_CONFIG, 32'h3A, "CONFIG field");
    config_value = 32'h3A;
    write_register(ADDR_ID, 32'h1234_5678);
    check_register(ADDR_ID, ID_VALUE, "ID after write");
    write_register(ADDR_STATUS, 32'hFFFF_FFEF);
    check_status(STATE_IDLE, "STATUS after write");
    $display("bench: reset values and field widths: pass");

    // Pattern store, with the words at the ends of the address range
    foreach (edge_words[index]) begin
      int word;
      word = edge_words[index];
      store_shadow[word] = {random32(), random32()};
      store_known[word] = 1'b1;
      write_register(ADDR_PATTERN + 16'(2 * word), store_shadow[word][31:0]);
      write_register(ADDR_PATTERN + 16'(2 * word + 1), store_shadow[word][63:32]);
    end
    foreach (edge_words[index]) begin
      check_store_word(edge_words[index], "pattern store read back");
    end
    write_register(ADDR_PATTERN + 16'(2 * 5), 32'hCAFE_0005);
    check_register(ADDR_PATTERN + 16'(2 * 5), store_shadow[5][31:0], "low half waits for the high half");
    check_register(ADDR_PATTERN + 16'(2 * 7 + 1), store_shadow[7][63:32], "read between halves");
    write_register(ADDR_PATTERN + 16'(2 * 9 + 1), 32'hBEEF_0009);
    store_shadow[9] = 64'hBEEF_0009_CAFE_0005;
    check_store_word(9, "high half writes the staged low half");
    check_store_word(5, "word of the low half untouched");
    $display("bench: pattern store: pass");

    // Unlisted addresses
    foreach (unlisted[index]) begin
      write_register(unlisted[index], 32'hFFFF_FFFF);
      check_register(unlisted[index], 32'h0, $sformatf("unlisted address %h", unlisted[index]));
    end
    check_register(ADDR_CONFIG, config_value, "CONFIG after unlisted writes");
    check_store_word(0, "pattern word after unlisted writes");
    check_store_word(1, "pattern word after unlisted writes");
    check_status(STATE_IDLE, "STATUS after unlisted writes");
    $display("bench: unlisted addresses: pass");

    // Back-to-back transfers
    reg_access(1'b1, ADDR_CONFIG, 32'h11, value, completed, 1'b1);
    reg_access(1'b0, ADDR_CONFIG, '0, value, completed, 1'b1);
    if (value != 32'h11) begin
      fail($sformatf("back-to-back read returns %h", value));
    end
    reg_access(1'b1, ADDR_CONFIG, 32'h22, value, completed, 1'b1);
    reg_access(1'b0, ADDR_PATTERN + 16'(2 * 9 + 1), '0, value, completed, 1'b1);
    if (value != 32'hBEEF_0009) begin
      fail($sformatf("back-to-back read returns %h", value));
    end
    reg_access(1'b0, ADDR_CONFIG, '0, value, completed);
    if (value != 32'h22) begin
      fail($sformatf("back-to-back read returns %h", value));
    end
    config_value = 32'h22;
    $display("bench: back-to-back transfers: pass");

    // ABORT alone and with ARM in IDLE
    write_register(ADDR_CONTROL, CONTROL_ABORT);
    check_status(STATE_IDLE, "ABORT in IDLE");
    write_register(ADDR_CONTROL, CONTROL_ARM | CONTROL_ABORT);
    check_status(STATE_IDLE, "ARM with ABORT in IDLE");
    watch_idle(300, "ABORT in IDLE");
    $display("bench: ABORT in IDLE: pass");

    // Give word 3, which the basic case leaves unused, a known value, since
    // gate-level runs start the store with random contents
    write_register(ADDR_PATTERN + 16'(2 * 3), 32'h89ab_cdef);
    write_register(ADDR_PATTERN + 16'(2 * 3 + 1), 32'h0123_4567);
    store_shadow[3] = 64'h0123_4567_89ab_cdef;
    store_known[3] = 1'b1;

    // Commands and pattern accesses refused during a search
    start_search("basic");
    check_register(ADDR_PATTERN + 16'(2 * 3), 32'h0, "PATTERN read in CAPTURE");
    refused_expected = 1'b1;
    write_register(ADDR_CONTROL, CONTROL_ARM);
    read_status(state, done, refused);
    if (state != STATE_CAPTURE && state != STATE_SEARCH || !refused || done) begin
      fail($sformatf("state %0d refused %0d done %0d after a PATTERN read in CAPTURE", state, refused, done));
    end
    write_register(ADDR_STATUS, 32'h0);
    read_status(state, done, refused);
    if (!refused) begin
      fail("REFUSED cleared by a STATUS write without bit 4");
    end
    write_register(ADDR_STATUS, STATUS_CLEAR_REFUSED);
    refused_expected = 1'b0;
    do begin
      read_status(state, done, refused);
    end while (state == STATE_CAPTURE);
    if (state != STATE_SEARCH || refused) begin
      fail($sformatf("state %0d refused %0d after capture", state, refused));
    end
    write_register(ADDR_CONTROL, CONTROL_ARM);
    write_register(ADDR_PATTERN + 16'(2 * 3), 32'h1111_1111);
    write_register(ADDR_PATTERN + 16'(2 * 3 + 1), 32'h2222_2222);
    refused_expected = 1'b1;
    check_status(STATE_SEARCH, "PATTERN write in SEARCH");
    do begin
      read_status(state, done, refused);
    end while (state == STATE_SEARCH);
    if (state != STATE_FIT) begin
      fail($sformatf("state %0d after search", state));
    end
    write_register(ADDR_CONTROL, CONTROL_ARM);
    wait_result();
    check_result("search with refused commands");
    write_register(ADDR_STATUS, STATUS_CLEAR_REFUSED);
    refused_expected = 1'b0;
    check_status(STATE_IDLE, "REFUSED cleared");
    check_store_word(3, "pattern word after refused write");
    write_register(ADDR_PATTERN + 16'(2 * 3), 32'h4444_4444);
    write_register(ADDR_PATTERN + 16'(2 * 3 + 1), 32'h3333_3333);
    store_shadow[3] = 64'h3333_3333_4444_4444;
    check_store_word(3, "pattern write in IDLE after refusals");
    $display("bench: ARM and PATTERN during a search: pass");

    // ABORT in each busy state
    abort_in_state(STATE_CAPTURE, 0, CONTROL_ABORT, ABORT_PROBE_DRAIN, "in CAPTURE");
    abort_in_state(STATE_CAPTURE, 0, CONTROL_ARM | CONTROL_ABORT, ABORT_PROBE_IDLE, "with ARM in CAPTURE");
    abort_in_state(STATE_SEARCH, 400, CONTROL_ABORT, ABORT_REPEAT_ABORT, "in SEARCH");
    abort_in_state(STATE_FIT, 300, CONTROL_ABORT, ABORT_REPEAT_ARM, "in FIT");

    // PATTERN refused in DRAIN
    start_search("basic");
    write_register(ADDR_CONTROL, CONTROL_ABORT);
    result_expected = 1'b0;
    check_register(ADDR_PATTERN + 16'(2 * 3 + 1), 32'h0, "PATTERN read in DRAIN");
    refused_expected = 1'b1;
    check_status(STATE_DRAIN, "PATTERN read in DRAIN");
    wait_core(DRAIN_CYCLES + 20);
    check_status(STATE_IDLE, "after DRAIN");
    write_register(ADDR_STATUS, STATUS_CLEAR_REFUSED);
    refused_expected = 1'b0;
    $display("bench: PATTERN in DRAIN: pass");

    // Clean search after the aborts, with a weaker winner than the aborted ones
    full_search("partial_pass");
  endtask

  // Searches with a planted winner and a runner-up a little below it
  localparam int PLANT_PHASOR = 0;
  localparam int PLANT_CORDIC = 1;
  localparam int PLANT_PHASE_TIE = 2;
  localparam int PLANT_FREQUENCY_TIE = 3;

  // Segment that breaks an otherwise constant angle over 64 segments, and its step. With P 16 and L 4 they put
  // Na / D, or 64 Nb / (D L P), exactly halfway between two integers. The phase step may change by 130 and the
  // frequency step by its sign.
  localparam int PHASE_TIE_SEGMENT = 37;
  localparam int PHASE_TIE_STEP = 65;
  localparam int FREQUENCY_TIE_SEGMENT = 51;
  localparam int FREQUENCY_TIE_STEP = 560;

  // Sum (68, 0) brings the CORDIC x to 7 * 2^10 exactly at step 10, so the lowest bit of x decides that step
  localparam int CORDIC_EDGE_I = 68;
  localparam int CORDIC_EDGE_Q = 0;

  logic [23:0] scenario_symbol [4096];
  int plant_configs = 1;
  int plant_periods [4];
  int plant_seglens [4];

  function automatic real random_unit();
    return real'(random32()) / 4294967296.0;
  endfunction

  function automatic int floor_divide(input int numerator, input int denominator);
    return numerator >= 0 ? numerator / denominator : -((-numerator + denominator - 1) / denominator);
  endfunction

  function automatic int symbol_field(input real value);
    return clamp(int'($floor(value + 0.5)) + random_range(-2, 2), -32, 31);
  endfunction

  function automatic logic [5:0] exact_field(input int value);
    if (value < -32 || value > 31) begin
      fail($sformatf("planted field %0d out of range", value));
    end
    return 6'(value);
  endfunction

  function automatic int config_start(input int index);
    int start;
    start = 0;
    for (int earlier = 0; earlier < index; earlier++) begin
      start += 16 * plant_periods[earlier];
    end
    return start;
  endfunction

  // Hypothesis of a configuration that lands in a given pass, tile and slot
  function automatic int hypothesis_at(input int index, input int pass, input int tile, input int slot);
    int hypothesis;
    hypothesis = 8 * SLOTS * pass + SLOTS * tile + slot - config_start(index);
    if (hypothesis < 0 || hypothesis >= 16 * plant_periods[index]) begin
      fail($sformatf("pass %0d tile %0d slot %0d is outside configuration %0d", pass, tile, slot, index));
    end
    return hypothesis;
  endfunction

  // Draw the configurations and fill the history with payload
  function automatic void plant_begin(input int configs, input int noise);
    plant_configs = configs;
    for (int index = 0; index < configs; index++) begin
      case_pattern[2 * index] = {random32(), random32()};
      case_pattern[2 * index + 1] = {random32(), random32()};

      // Write a period of 16 and a length of 4 as raw values that clamp to them
      case_pattern[2 * index][8:0] = 9'(plant_periods[index] == 16 ? random_range(0, 16) : plant_periods[index]);
      case_pattern[2 * index][20:16] = 5'(plant_seglens[index] == 4 ? random_range(0, 4) : plant_seglens[index]);
    end
    for (int symbol = 0; symbol < 4096; symbol++) begin
      scenario_symbol[symbol] = {6'(random_range(-noise, noise)), 6'(random_range(-noise, noise)),
                                 6'(random_range(-noise, noise)), 6'(random_range(-noise, noise))};
    end
  endfunction

  // Write pilot k of a hypothesis so that it derotates to (x_i, x_q) in X and (y_i, y_q) in Y
  // Both x_i + x_q and y_i + y_q must be even, as in every derotated polarization.
  function automatic void plant_pilot(input int index, input int hypothesis, input int pilot, input int x_i,
                                      input int x_q, input int y_i, input int y_q);
    int symbol;
    logic [3:0] signs;
    int a_x;
    int b_x;
    int a_y;
    int b_y;
    symbol = (hypothesis >> 4) + pilot * plant_periods[index];
    signs = case_pattern[2 * index + 1][4 * (((hypothesis & 15) + pilot) % 16) +: 4];
    a_x = signs[0] ? -1 : 1;
    b_x = signs[1] ? -1 : 1;
    a_y = signs[2] ? -1 : 1;
    b_y = signs[3] ? -1 : 1;
    scenario_symbol[symbol][5:0] = exact_field((a_x * x_i - b_x * x_q) / 2);
    scenario_symbol[symbol][11:6] = exact_field((b_x * x_i + a_x * x_q) / 2);
    scenario_symbol[symbol][17:12] = exact_field((a_y * y_i - b_y * y_q) / 2);
    scenario_symbol[symbol][23:18] = exact_field((b_y * y_i + a_y * y_q) / 2);
  endfunction

  // Spread an exact segment sum over the two polarizations of its pilots
  function automatic void plant_segment(input int index, input int hypothesis, input int segment, input int sum_i,
                                        input int sum_q);
    int parts;
    int part_i [32];
    int part_q [32];
    int base_i;
    int base_q;
    int rest_i;
    int rest_q;
    int next;
    parts = 2 * plant_seglens[index];
    base_i = 2 * floor_divide(sum_i, 2 * parts);
    base_q = 2 * floor_divide(sum_q, 2 * parts);
    rest_i = sum_i - parts * base_i;
    rest_q = sum_q - parts * base_q;
    for (int part = 0; part < parts; part++) begin
      part_i[part] = base_i;
      part_q[part] = base_q;
    end
    next = 0;
    while (rest_i >= 2) begin
      part_i[next % parts] += 2;
      rest_i -= 2;
      next++;
    end
    while (rest_q >= 2) begin
      part_q[next % parts] += 2;
      rest_q -= 2;
      next++;
    end
    if (rest_i == 1) begin
      part_i[next % parts] += 1;
      part_q[next % parts] += 1;
    end
    for (int pilot = 0; pilot < plant_seglens[index]; pilot++) begin
      plant_pilot(index, hypothesis, segment * plant_seglens[index] + pilot, part_i[2 * pilot], part_q[2 * pilot],
                  part_i[2 * pilot + 1], part_q[2 * pilot + 1]);
    end
  endfunction

  // Find a segment sum of radius 120 to 300 with exactly this CORDIC angle
  function automatic bit sum_at_angle(input longint angle, output int sum_i, output int sum_q);
    real turn;
    turn = 6.283185307179586 * real'(angle & 65535) / 65536.0;
    for (int radius = 120; radius <= 300; radius++) begin
      for (int step = 0; step < 9; step++) begin
        int candidate_i;
        int candidate_q;
        candidate_i = int'($floor(real'(radius) * $cos(turn) + 0.5)) + step % 3 - 1;
        candidate_q = int'($floor(real'(radius) * $sin(turn) + 0.5)) + step / 3 - 1;
        if ((candidate_i + candidate_q) % 2 == 0 && model_angle(candidate_i, candidate_q) == (angle & 65535)) begin
          sum_i = candidate_i;
          sum_q = candidate_q;
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Plant the winner's pilots
  function automatic void plant_winner(input int style, input int index, input int hypothesis);
    int period;
    int seglen;
    int segments;
    int sum_i;
    int sum_q;
    longint start_angle;
    period = plant_periods[index];
    seglen = plant_seglens[index];
    segments = 4096 / (period * seglen);
    case (style)
      PLANT_CORDIC: begin
        for (int segment = 0; segment < segments; segment++) begin
          plant_segment(index, hypothesis, segment, CORDIC_EDGE_I, CORDIC_EDGE_Q);
        end
      end
      PLANT_PHASE_TIE, PLANT_FREQUENCY_TIE: begin
        int step;
        int tie_segment;
        int step_i;
        int step_q;
        bit found;
        if (segments != 64) begin
          fail("a planted tie needs 64 segments");
        end

        // Draw the constant angle until both it and the broken segment's angle have an exact sum
        tie_segment = style == PLANT_PHASE_TIE ? PHASE_TIE_SEGMENT : FREQUENCY_TIE_SEGMENT;
        do begin
          start_angle = longint'(random_below(65536));
          step = style == PLANT_PHASE_TIE ? PHASE_TIE_STEP + 130 * random_range(-3, 3)
                                          : FREQUENCY_TIE_STEP * (2 * random_below(2) - 1);
          found = sum_at_angle(start_angle, sum_i, sum_q) && sum_at_angle(start_angle + step, step_i, step_q);
        end while (!found);
        for (int segment = 0; segment < segments; segment++) begin
          if (segment == tie_segment) begin
            plant_segment(index, hypothesis, segment, step_i, step_q);
          end else begin
            plant_segment(index, hypothesis, segment, sum_i, sum_q);
          end
        end
      end
      default: begin
        real amplitude;
        real frequency;
        real start;

        // Turn at most a quarter turn a segment
        amplitude = 12.0 + 8.0 * random_unit();
        frequency = (random_unit() - 0.5) * 0.5 / real'(seglen * period);
        start = 6.283185307179586 * random_unit();
        for (int pilot = 0; pilot < segments * seglen; pilot++) begin
          int symbol;
          logic [3:0] signs;
          real turn;
          real cosine;
          real sine;
          real a_x;
          real b_x;
          real a_y;
          real b_y;
          symbol = (hypothesis >> 4) + pilot * period;
          signs = case_pattern[2 * index + 1][4 * (((hypothesis & 15) + pilot) % 16) +: 4];
          turn = 6.283185307179586 * frequency * real'(symbol) + start;
          cosine = amplitude * $cos(turn);
          sine = amplitude * $sin(turn);
          a_x = signs[0] ? -1.0 : 1.0;
          b_x = signs[1] ? -1.0 : 1.0;
          a_y = signs[2] ? -1.0 : 1.0;
          b_y = signs[3] ? -1.0 : 1.0;
          scenario_symbol[symbol][5:0] = 6'(symbol_field(a_x * cosine - b_x * sine));
          scenario_symbol[symbol][11:6] = 6'(symbol_field(a_x * sine + b_x * cosine));
          scenario_symbol[symbol][17:12] = 6'(symbol_field(a_y * cosine - b_y * sine));
          scenario_symbol[symbol][23:18] = 6'(symbol_field(a_y * sine + b_y * cosine));
        end
      end
    endcase
  endfunction

  // Copy the winner's pilots to another offset of the same phase, with its first pilot a step weaker
  function automatic void plant_runner_up(input int index, input int winner, input int runner);
    int period;
    int segments;
    period = plant_periods[index];
    segments = 4096 / (period * plant_seglens[index]);
    if ((runner & 15) != (winner & 15) || (runner >> 4) == (winner >> 4) || runner >= 16 * period) begin
      fail($sformatf("runner-up h %0d does not match winner h %0d", runner, winner));
    end
    for (int pilot = 0; pilot < segments * plant_seglens[index]; pilot++) begin
      scenario_symbol[(runner >> 4) + pilot * period] = scenario_symbol[(winner >> 4) + pilot * period];
    end
    for (int field = 0; field < 4; field++) begin
      logic signed [5:0] value;
      value = scenario_symbol[runner >> 4][6 * field +: 6];
      if (value > 0) begin
        value = value - 6'sd1;
      end else if (value < 0) begin
        value = value + 6'sd1;
      end
      scenario_symbol[runner >> 4][6 * field +: 6] = value;
    end
  endfunction

  // Place the runner-up 112 hypotheses after the winner, or before it when that leaves the configuration
  // It then sits in another group of eight slots, so a fault in one slot of every tile lowers only the winner.
  function automatic int runner_for(input int index, input int winner);
    return winner + 112 < 16 * plant_periods[index] ? winner + 112 : winner - 112;
  endfunction

  // Search the planted history and check the result against the bench model
  task automatic planted_search(input string label, input int style, input int index, input int winner);
    int packed_index;
    int tile;
    int slot;
    string set;
    real margin;
    case_name = label;
    plant_winner(style, index, winner);
    plant_runner_up(index, winner, runner_for(index, winner));
    for (int symbol = 0; symbol < 4096; symbol++) begin
      case_history[symbol / 64][24 * (symbol % 64) +: 24] = scenario_symbol[symbol];
    end
    model_search(plant_configs - 1);
    if (case_expect[EXPECT_CFG] != 64'(index) || case_expect[EXPECT_HYP] != 64'(winner)) begin
      fail($sformatf("bench model finds configuration %0d h %0d, not the planted %0d %0d", case_expect[EXPECT_CFG],
                     case_expect[EXPECT_HYP], index, winner));
    end
    if (style == PLANT_PHASE_TIE && !phase_tie || style == PLANT_FREQUENCY_TIE && !frequency_tie) begin
      fail("bench model sees no tie in the planted fit");
    end
    margin = 1.0 - real'(model_runner_metric * longint'(case_expect[EXPECT_SCALE]))
                 / real'(longint'(case_expect[EXPECT_METRIC]) * model_runner_scale);

    // Run the search
    write_store();
    write_register(ADDR_CONFIG, 32'(case_expect[EXPECT_CONFIG]));
    config_value = 32'(case_expect[EXPECT_CONFIG]);
    arm_search();
    wait_result();
    check_result(label);

    packed_index = config_start(index) + winner;
    tile = packed_index % (8 * SLOTS) / SLOTS;
    slot = packed_index % SLOTS;
    set = (index > 0 && packed_index - slot < config_start(index)) ? "B" : "A";
    $display("bench: planted %s: winner pass %0d tile %0d slot %0d set %s (configuration %0d h %0d, P %0d, L %0d, metric %h), runner-up %0.2f%% below, %0d passes: pass, result %h",
             label, packed_index / (8 * SLOTS), tile, slot, set, index, winner, case_expect[EXPECT_PERIOD],
             case_expect[EXPECT_SEGLEN], case_expect[EXPECT_METRIC][31:0], 100.0 * margin, passes_expected,
             result_word);
  endtask

  // One configuration with the winner in a given tile and slot of the first pass
  function automatic int plant_slot(input int tile, input int slot, input int period, input int seglen,
                                    input int noise);
    plant_periods[0] = period;
    plant_seglens[0] = seglen;
    plant_begin(1, noise);
    return hypothesis_at(0, 0, tile, slot);
  endfunction

  // Two configurations with the first ending at a split slot of a tile, and a random or given second one
  function automatic int plant_split(input int first_period, input int tile, input int period, input int seglen,
                                     input bit in_set_b, output int index);
    plant_periods[0] = first_period;
    plant_seglens[0] = random_range(4, 16);
    plant_periods[1] = period > 0 ? period : random_range(16, 24);
    plant_seglens[1] = seglen > 0 ? seglen : random_range(4, 16);
    plant_begin(2, 6);
    if (config_start(1) % (8 * SLOTS) / SLOTS != tile) begin
      fail($sformatf("configuration 1 starts outside tile %0d", tile));
    end
    index = in_set_b ? 1 : 0;
    return in_set_b ? random_below(8) : 16 * first_period - 1 - random_below(8);
  endfunction

  // Placements: single slots, with the scale 1024 of P 16 and L 4 for slot 9 of tile 7, then both sets of split
  // tiles whose next pass is unsplit, then fit corners
  localparam int PLANTED_ROWS = 14;

  function automatic void plant_row(input int row, output string label, output int style, output int index,
                                    output int winner);
    style = PLANT_PHASOR;
    index = 0;
    case (row)
      0: begin
        label = "tile 1, third group, L 12";
        winner = plant_slot(1, random_range(16, 23), random_range(17, 24), 12, 6);
      end
      1: begin
        label = "tile 4, third group";
        winner = plant_slot(4, random_range(16, 23), 16, 4, 6);
      end
      2: begin
        label = "tile 7, slot 7";
        winner = plant_slot(7, 7, random_range(16, 24), random_range(4, 16), 6);
      end
      3: begin
        label = "tile 7, slot 9, scale 1024";
        winner = plant_slot(7, 9, 16, 4, 6);
      end
      4: begin
        label = "tile 7, slot 10";
        winner = plant_slot(7, 10, random_range(16, 24), random_range(4, 16), 6);
      end
      5: begin
        label = "tile 2, first group";
        winner = plant_slot(2, random_range(0, 7), random_range(16, 24), random_range(4, 16), 6);
      end
      6: begin
        label = "set B of tile 1, split at slot 8";
        winner = plant_split(26, 1, 0, 0, 1'b1, index);
      end
      7: begin
        label = "set B of tile 5, split at slot 8";
        winner = plant_split(20, 5, 0, 0, 1'b1, index);
      end
      8: begin
        label = "set B of tile 6, split at slot 16";
        winner = plant_split(22, 6, 0, 0, 1'b1, index);
      end
      9: begin
        label = "set B of tile 7, split at slot 8, scale 1024";
        winner = plant_split(23, 7, 16, 4, 1'b1, index);
      end
      10: begin
        label = "set A of tile 3, split at slot 8";
        winner = plant_split(17, 3, 0, 0, 1'b0, index);
      end
      11: begin
        label = "CORDIC edge";
        style = PLANT_CORDIC;
        winner = plant_slot(random_below(8), random_below(SLOTS), 16, 4, 2);
      end
      12: begin
        label = "phase tie";
        style = PLANT_PHASE_TIE;
        winner = plant_slot(random_below(8), random_below(SLOTS), 16, 4, 2);
      end
      default: begin
        label = "frequency tie";
        style = PLANT_FREQUENCY_TIE;
        winner = plant_slot(random_below(8), random_below(SLOTS), 16, 4, 2);
      end
    endcase
  endfunction

  // Sweep over every slot of tile 0, odd slots in the second pass
  // Even slots use P 16 and L 4, the most segments, and odd slots a random configuration.
  function automatic void plant_sweep_row(input int slot, output string label, output int winner);
    plant_periods[0] = slot % 2 == 0 ? 16 : random_range(17, 24);
    plant_seglens[0] = slot % 2 == 0 ? 4 : random_range(5, 16);
    plant_begin(1, 6);
    label = $sformatf("slot %0d of tile 0", slot);
    winner = hypothesis_at(0, slot % 2, 0, slot);
  endfunction

  // Search the slot_sweep case with its last history beat in each of eight consecutive cycles. The lanes' visit
  // counter runs freely from the core reset and cannot be seen at the ports, so one of the eight searches puts
  // the winner's last segment in the worst visit phase, with its metric written just before the sample.
  task automatic test_visit_phases();
    for (int phase = 0; phase < 8; phase++) begin
      history_last_phase = phase;
      full_search("slot_sweep");
      $display("bench: slot_sweep with the last history beat in cycle %0d modulo 8 after the core reset: pass",
               phase);
    end
    history_last_phase = -1;
  endtask

  // Test: the placements above after a check of the bench model against the case files, or the slot sweep
  task automatic test_planted(input bit sweep);
    if (!sweep) begin
      foreach (all_cases[index]) begin
        logic [63:0] expected [9];
        load_case(all_cases[index]);
        expected = case_expect;
        model_search(int'(expected[EXPECT_CONFIG]));
        if (case_expect != expected) begin
          fail($sformatf("bench model gives configuration %0d h %0d result %h, the case file %0d %0d %h",
                         case_expect[EXPECT_CFG], case_expect[EXPECT_HYP], case_expect[EXPECT_RESULT],
                         expected[EXPECT_CFG], expected[EXPECT_HYP], expected[EXPECT_RESULT]));
        end
      end
      $display("bench: bench model agrees with the %0d case files", $size(all_cases));
    end

    if (sweep) begin
      test_visit_phases();
    end

    for (int row = 0; row < (sweep ? SLOTS : PLANTED_ROWS); row++) begin
      string label;
      int style;
      int index;
      int winner;
      if (sweep) begin
        style = PLANT_PHASOR;
        index = 0;
        plant_sweep_row(row, label, winner);
      end else begin
        plant_row(row, label, style, index, winner);
      end
      planted_search(label, style, index, winner);
    end
  endtask

  // Main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    void'(random32());
    $display("bench: test %s, seed %0d", test_name, seed);
    for (int step = 0; step < 16; step++) begin
      model_angle_step[step] = longint'($floor(1048576.0 * $atan($pow(2.0, -step)) / 6.283185307179586 + 0.5));
    end
    power_up();

    case (test_name)
      "workload": test_workload();
      "cases": test_cases();
      "after_reset": test_after_reset();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "both_resets": test_both_resets();
      "transfer_sweep": test_transfer_sweep();
      "registers": test_registers();
      "planted", "slot_sweep": test_planted(test_name == "slot_sweep");
      default: fail({"unknown test ", test_name});
    endcase

    // Look for stray pulses before the end
    wait_core(200);
    $display("bench: test %s done at %0.1f ns", test_name, $realtime);
    $display("BENCH PASS");
    $finish;
  end

endmodule
