module ebr_clock_reset (
  input clk,
  input rst_n,
  input reg_rst_n,
  input test_mode,
  output clk_reg,
  output reg_clk,
  output core_rst_n,
  output partition_rst_n,
  output reg_rst_n_sync,
  output reg_phase
);

  reg core_rst_n_delayed;
  reg div_q;

  // core reset
  // rst_n is specified at 8 clk cycles. The synchronizer can shorten it by one
  // cycle, and a partition behind a closed root gate gets its first edge one
  // cycle late together with its registered reset, so it still sees at least
  // seven edges in reset.
  ebr_sync u_core_sync (
    .clk(clk),
    .d(rst_n),
    .q(core_rst_n)
  );

  always @(posedge clk) begin
    core_rst_n_delayed <= core_rst_n;
  end

  // the partitions' reset register, shared with the divider's edge detect
  assign partition_rst_n = core_rst_n_delayed;

  // register clock divider
  // The toggle flop has no reset, so clk_reg keeps running through a core
  // reset. Its phase is forced low once, in the first cycle of a core reset,
  // and never high, so a clk_reg period can stretch to 3 ns but never shrink.
  // In four-state simulation the phase stays unknown until rst_n has been
  // seen high for three clk edges and then low.
  always @(posedge clk) begin
    if (!core_rst_n && core_rst_n_delayed)
      div_q <= 1'b0;
    else
      div_q <= !div_q;
  end

  ebr_clock_gate u_divider_gate (
    .clk(clk),
    .enable(div_q),
    .test_mode(test_mode),
    .gclk(clk_reg)
  );

  assign reg_clk = clk_reg;
  assign reg_phase = div_q;

  // register reset
  // reg_rst_n is specified at 4 clk_reg cycles, which take 9 clk cycles when a
  // core reset stretches one of them. Three are not enough when a core reset
  // aborts an outstanding table request, because the abort's SLVERR can then
  // be left in the write response buffer, so the figure has no spare cycle.
  ebr_sync u_register_sync (
    .clk(clk_reg),
    .d(reg_rst_n),
    .q(reg_rst_n_sync)
  );

endmodule
