module lpc_sram_256x128 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // The macro's clock is gated by its enable: a write or a readback read.
  // The macro charges its clock pin on every edge whether it is enabled or
  // not, and the workload enables it in few cycles. Test mode opens the gate,
  // and the macro's own enable then still decides.
  logic gated_clk;

  lpc_clock_gate u_gate (
    .clk       (clk),
    .enable    (ce),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (gated_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
