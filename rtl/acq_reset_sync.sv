// Reset synchronizer
module acq_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  // Assert and release on clock edges, since the scan flops have no asynchronous reset
  acq_sync u_sync (
    .clk(clk),
    .async_in(rst_n_async),
    .sync_out(rst_n_sync)
  );

endmodule
