// kit cells and macros stay black boxes in the generic synthesis
(* blackbox *) module fakeram_256x128(output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module fakeram_256x64(output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module ICGx1_ASAP7_75t_SL(output GCLK, input ENA, input SE, input CLK); endmodule
