// Register file, clk_core side
module acq_register_file
  import acq_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Crossing from the register port
  input  logic                request_level,
  input  logic                held_write,
  input  logic [15:0]         held_address,
  input  logic [31:0]         held_write_data,
  output logic                acknowledge_level,
  output logic [31:0]         read_data,

  // Engine
  input  logic [2:0]          engine_state,
  input  logic                engine_done,
  input  logic [63:0]         result,
  input  logic [15:0]         passes,
  input  logic [23:0]         search_cycles,
  output logic [CFG_BITS-1:0] config_last,
  output logic                arm,
  output logic                abort,

  // Pattern store
  output logic                ram_enable,
  output logic                ram_write,
  output logic [6:0]          ram_address,
  output logic [63:0]         ram_write_data,
  input  logic [63:0]         ram_read_data
);

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_CONFIG = 16'h0003;
  localparam logic [15:0] ADDRESS_RESULT_LO = 16'h0004;
  localparam logic [15:0] ADDRESS_RESULT_HI = 16'h0005;
  localparam logic [15:0] ADDRESS_PASSES = 16'h0006;
  localparam logic [15:0] ADDRESS_SEARCH_CYCLES = 16'h0007;
  localparam logic [7:0]  PATTERN_PAGE = 8'h01;
  localparam logic [2:0]  STATE_IDLE = 3'd0;

  logic        request;
  logic        request_low_seen_q;
  logic        busy_q;
  logic        finish_q;
  logic        serve;
  logic        pattern_access;
  logic        pattern_allowed;
  logic        pattern_read_q;
  logic        refused_q;
  logic [31:0] staging_q;
  logic [31:0] high_q;
  logic [31:0] register_value;

  acq_sync u_sync_request (
    .clk(clk),
    .async_in(request_level),
    .sync_out(request)
  );

  // Serve a new request only after the request level was seen low since
  // reset, so that a request raised before a core reset is never served
  // twice
  assign serve = request & request_low_seen_q & !acknowledge_level & !busy_q & !finish_q;
  assign pattern_access = (held_address[15:8] == PATTERN_PAGE);
  assign pattern_allowed = (engine_state == STATE_IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_low_seen_q <= 1'b0;
      busy_q <= 1'b0;
      finish_q <= 1'b0;
      acknowledge_level <= 1'b0;
      pattern_read_q <= 1'b0;
      refused_q <= 1'b0;
      config_last <= '0;
      arm <= 1'b0;
      abort <= 1'b0;
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      arm <= 1'b0;
      abort <= 1'b0;
      ram_enable <= 1'b0;
      ram_write <= 1'b0;

      if (!request) begin
        request_low_seen_q <= 1'b1;
        acknowledge_level <= 1'b0;
      end

      // Carry out the request
      if (serve) begin
        if (pattern_access && !pattern_allowed) begin
          refused_q <= 1'b1;
        end else if (pattern_access && !held_write) begin
          ram_enable <= 1'b1;
          pattern_read_q <= 1'b1;
        end else if (pattern_access && held_address[0]) begin
          ram_enable <= 1'b1;
          ram_write <= 1'b1;
        end else if (held_write) begin
          case (held_address)
            ADDRESS_CONTROL: begin
              arm <= held_write_data[0] & !held_write_data[1];
              abort <= held_write_data[1];
            end
            ADDRESS_STATUS: begin
              if (held_write_data[4]) begin
                refused_q <= 1'b0;
              end
            end
            ADDRESS_CONFIG: begin
              config_last <= held_write_data[CFG_BITS-1:0];
            end
            default: begin
            end
          endcase
        end
      end

      // Wait one cycle for the pattern SRAM, then return the read data and
      // acknowledge
      busy_q <= serve;
      finish_q <= busy_q;
      if (finish_q) begin
        acknowledge_level <= 1'b1;
        pattern_read_q <= 1'b0;
      end
    end
  end

  // Keep the read data through a core reset. The register port can still see
  // the acknowledge of a transfer served just before the reset, and then
  // takes this value.
  always_ff @(posedge clk) begin
    if (finish_q) begin
      read_data <= held_write ? '0 : register_value;
    end
  end

  // Stage the low half of a pattern word and take the high half
  always_ff @(posedge clk) begin
    if (serve && pattern_access && pattern_allowed && held_write && !held_address[0]) begin
      staging_q <= held_write_data;
    end
    if (serve && pattern_access && pattern_allowed && held_write && held_address[0]) begin
      high_q <= held_write_data;
    end
    if (serve) begin
      ram_address <= held_address[7:1];
    end
  end

  assign ram_write_data = {high_q, staging_q};

  // Select the read value
  always_comb begin
    register_value = '0;
    if (pattern_read_q) begin
      register_value = held_address[0] ? ram_read_data[63:32] : ram_read_data[31:0];
    end else if (!pattern_access) begin
      case (held_address)
        ADDRESS_ID: register_value = {16'h4B41, 8'h01, 8'(SLOTS)};
        ADDRESS_STATUS: register_value = {27'd0, refused_q, engine_done, engine_state};
        ADDRESS_CONFIG: register_value = {{(32 - CFG_BITS){1'b0}}, config_last};
        ADDRESS_RESULT_LO: register_value = result[31:0];
        ADDRESS_RESULT_HI: register_value = result[63:32];
        ADDRESS_PASSES: register_value = {16'd0, passes};
        ADDRESS_SEARCH_CYCLES: register_value = {8'd0, search_cycles};
        default: register_value = '0;
      endcase
    end
  end

endmodule
