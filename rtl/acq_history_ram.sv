// History SRAM wrapper
module acq_history_ram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic ram_clock;

  // Clock the macro only on an access
  acq_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .force_open(!rst_n),
    .scan_en(scan_en),
    .gated_clk(ram_clock)
  );

  fakeram7_64x256 u_sram (
    .clk(ram_clock),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
