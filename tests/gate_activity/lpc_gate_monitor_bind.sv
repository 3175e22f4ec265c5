// one gate-activity monitor in each SRAM wrapper, watching the macro's own
// clock pin
bind lpc_sram_256x128 lpc_gate_monitor u_gate_monitor (
  .clk       (clk),
  .ce        (ce),
  .test_mode (test_mode),
  .macro_clk (u_macro.clk)
);

bind lpc_sram_256x64 lpc_gate_monitor u_gate_monitor (
  .clk       (clk),
  .ce        (ce),
  .test_mode (test_mode),
  .macro_clk (u_macro.clk)
);
