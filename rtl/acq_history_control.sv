// History SRAM control
module acq_history_control (
  input  logic       clk,
  input  logic       rst_n,

  // Capture
  input  logic       capture_open,
  input  logic       beat_valid,
  output logic       capture_done,
  output logic       history_start,

  // Replay request, one cycle ahead of the SRAM pins
  input  logic       read_request,
  input  logic [8:0] read_beat,

  // SRAM pins
  output logic       ram_enable,
  output logic       ram_write,
  output logic [5:0] ram_address,

  // Replay beat at the SRAM pins
  output logic       read_strobe,
  output logic [2:0] read_lane,
  output logic       read_last
);

  logic       write_armed_q;
  logic [6:0] write_count_q;
  logic       write_strobe;
  logic [5:0] read_address_q;

  // Write a captured beat while fewer than 64 are stored
  assign write_strobe = beat_valid & write_armed_q & !write_count_q[6];
  assign capture_done = write_strobe & (write_count_q[5:0] == 6'd63);
  assign history_start = write_strobe & (write_count_q[5:0] == 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_armed_q <= 1'b0;
      write_count_q <= '0;
      read_strobe <= 1'b0;
      read_last <= 1'b0;
    end else begin
      write_armed_q <= capture_open;
      if (!write_armed_q) begin
        write_count_q <= '0;
      end else if (write_strobe) begin
        write_count_q <= write_count_q + 7'd1;
      end
      read_strobe <= read_request;
      read_last <= read_request & (&read_beat);
    end
  end

  always_ff @(posedge clk) begin
    read_address_q <= read_beat[8:3];
    read_lane <= read_beat[2:0];
  end

  // Drive the six SRAMs
  assign ram_enable = write_strobe | read_strobe;
  assign ram_write = write_strobe;
  assign ram_address = write_armed_q ? write_count_q[5:0] : read_address_q;

endmodule
