// Timing view stand-in
module stand_in (
  input  clk_core,
  input  clk_cfg,
  input  rst_core_n,
  input  rst_cfg_n,
  input  tap,
  input  reg_wdata,
  output res_data,
  output core_running,
  output cfg_running,
  output cfg_reset_n
);

  wire core_reset_buf, cfg_reset_buf, register_reset_buf;
  wire core_clock, cfg_clock;
  wire core_first, cfg_core_first, cfg_first, reg_held;

  // Clock trees of one buffer
  BUFx4_ASAP7_75t_R u_core_root (.A(clk_core), .Y(core_clock));
  BUFx2_ASAP7_75t_R u_cfg_root (.A(clk_cfg), .Y(cfg_clock));

  // Core reset into both domains, as the top's
  BUFx2_ASAP7_75t_R u_core_reset (.A(rst_core_n), .Y(core_reset_buf));
  BUFx2_ASAP7_75t_R u_core_reset_far (.A(core_reset_buf), .Y(register_reset_buf));
  DFFHQNx1_ASAP7_75t_R u_core_sync_0 (.CLK(core_clock), .D(core_reset_buf), .QN(core_first));
  DFFHQNx1_ASAP7_75t_R u_core_sync_1 (.CLK(core_clock), .D(core_first), .QN(core_running));
  DFFHQNx1_ASAP7_75t_R u_cfg_core_sync_0 (.CLK(cfg_clock), .D(register_reset_buf), .QN(cfg_core_first));
  DFFHQNx1_ASAP7_75t_R u_cfg_core_sync_1 (.CLK(cfg_clock), .D(cfg_core_first), .QN(cfg_running));

  // Register port reset
  BUFx2_ASAP7_75t_R u_cfg_reset (.A(rst_cfg_n), .Y(cfg_reset_buf));
  DFFHQNx1_ASAP7_75t_R u_cfg_sync_0 (.CLK(cfg_clock), .D(cfg_reset_buf), .QN(cfg_first));
  DFFHQNx1_ASAP7_75t_R u_cfg_sync_1 (.CLK(cfg_clock), .D(cfg_first), .QN(cfg_reset_n));

  // Ordinary inputs on each clock
  DFFHQNx1_ASAP7_75t_R u_tap (.CLK(core_clock), .D(tap), .QN(res_data));
  DFFHQNx1_ASAP7_75t_R u_wdata (.CLK(cfg_clock), .D(reg_wdata), .QN(reg_held));

endmodule
