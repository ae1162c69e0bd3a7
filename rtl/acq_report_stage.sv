// Report row stage
module acq_report_stage
  import acq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // West tile, east tile and the row above
  input  logic [2:0]           in_valid,
  input  logic [2:0]           in_kind,
  input  logic [2:0][REP_BITS-1:0] in_data,

  output logic                 rep_valid,
  output logic                 rep_kind,
  output logic [REP_BITS-1:0]  rep_data
);

  // Merge by OR, since the report schedule never overlaps two sources and
  // an idle source drives zeros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rep_valid <= 1'b0;
      rep_kind <= 1'b0;
    end else begin
      rep_valid <= |in_valid;
      rep_kind <= |in_kind;
    end
  end

  always_ff @(posedge clk) begin
    rep_data <= in_data[0] | in_data[1] | in_data[2];
  end

endmodule
