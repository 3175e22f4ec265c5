// The bad case's clock gate: always open, its output the plain clock. The
// bad build's copies of the SRAM wrappers use it in place of lpc_clock_gate,
// so the other clock gates of the design keep their real model.
module lpc_gate_open (
  input  logic clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic enable,
  input  logic test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic gated_clk
);
  assign gated_clk = clk;
endmodule
