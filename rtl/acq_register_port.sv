// Register port, clk_cfg side
module acq_register_port (
  input  logic        clk,
  input  logic        rst_cfg_n,
  input  logic        rst_core_n,

  // Master
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Crossing to the core
  output logic        request_level,
  output logic        held_write,
  output logic [15:0] held_address,
  output logic [31:0] held_write_data,
  input  logic        acknowledge_level,
  input  logic [31:0] read_data
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RETURN,
    RETRY
  } state_t;

  state_t state_q;
  logic   rst_n;
  logic   core_running;
  logic   acknowledge;
  logic   start;

  // Synchronize both resets and the acknowledge level
  acq_reset_sync u_reset_cfg (
    .clk(clk),
    .rst_n_async(rst_cfg_n),
    .rst_n_sync(rst_n)
  );

  acq_reset_sync u_reset_core (
    .clk(clk),
    .rst_n_async(rst_core_n),
    .rst_n_sync(core_running)
  );

  acq_sync u_sync_acknowledge (
    .clk(clk),
    .async_in(acknowledge_level),
    .sync_out(acknowledge)
  );

  // Start only towards a running core whose last handshake has closed
  assign start = reg_req & core_running & !acknowledge;

  // Run the four-phase handshake. A core reset seen before the acknowledge
  // drops the request, and the same transfer is raised again once the core
  // runs and its acknowledge is low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      case (state_q)
        IDLE: begin
          if (start) begin
            request_level <= 1'b1;
            state_q <= REQUEST;
          end
        end
        REQUEST: begin
          if (!core_running) begin
            request_level <= 1'b0;
            state_q <= RETRY;
          end else if (acknowledge) begin
            request_level <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= read_data;
            state_q <= RETURN;
          end
        end
        RETURN: begin
          if (!acknowledge) begin
            state_q <= IDLE;
          end
        end
        default: begin
          if (core_running && !acknowledge) begin
            request_level <= 1'b1;
            state_q <= REQUEST;
          end
        end
      endcase
    end
  end

  // Hold the request for the core
  always_ff @(posedge clk) begin
    if (state_q == IDLE && start) begin
      held_write <= reg_write;
      held_address <= reg_addr;
      held_write_data <= reg_wdata;
    end
  end

endmodule
