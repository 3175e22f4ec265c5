// deliberately bad input for the four-state check: xtrig_out comes from a
// register that no reset reaches, so it stays unknown after reset
module lpc (
  input          core_clk,
  input          core_rst_n,
  input          cap0_valid, cap0_first, input [127:0] cap0_dq, input [15:0] cap0_dmi, input [15:0] cap0_par,
  input          cap1_valid, cap1_first, input [127:0] cap1_dq, input [15:0] cap1_dmi, input [15:0] cap1_par,
  input          cap2_valid, cap2_first, input [127:0] cap2_dq, input [15:0] cap2_dmi, input [15:0] cap2_par,
  input          cap3_valid, cap3_first, input [127:0] cap3_dq, input [15:0] cap3_dmi, input [15:0] cap3_par,
  input          ca0_valid, input [13:0] ca0_bits,
  input          ca1_valid, input [13:0] ca1_bits,
  input          ca2_valid, input [13:0] ca2_bits,
  input          ca3_valid, input [13:0] ca3_bits,
  input  [47:0]  ts_value,
  output reg     xtrig_out,
  input          apb_clk,
  input          apb_rst_n,
  input          apb_psel, apb_penable, apb_pwrite,
  input  [15:0]  apb_paddr,
  input  [31:0]  apb_pwdata,
  input  [3:0]   apb_pstrb,
  output [31:0]  apb_prdata,
  output         apb_pready,
  output         apb_pslverr,
  input          scan_en,
  input          test_mode,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);
  always @(posedge core_clk) xtrig_out <= xtrig_out | cap0_valid;

  assign apb_prdata = 32'h0;
  assign apb_pready = apb_psel & apb_penable;
  assign apb_pslverr = 1'b0;
  assign scan_out = 16'h0;
endmodule
