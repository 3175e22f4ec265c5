// deliberately bad input for the SLVT share check on a final netlist: two of
// seven counted cells are SLVT (28.6%), and only when the fill, tap and decap
// cells are left out does the share rise above the limit
module lpc_vt_final (clk,
    a,
    b,
    y,
    q);
 input clk;
 input a;
 input b;
 output y;
 output [1:0] q;

 wire n1;
 wire n2;
 wire n3;
 wire one;
 wire zero;
 wire [7:0] addr;

 TAPCELL_ASAP7_75t_L TAP_0 ();
 TAPCELL_ASAP7_75t_L TAP_1 ();
 NAND2xp5_ASAP7_75t_SL _101_ (.A(a),
    .B(b),
    .Y(n1));
 BUFx4_ASAP7_75t_SL clkbuf_0_clk (.A(clk),
    .Y(n2));
 INVx1_ASAP7_75t_L _102_ (.A(n1),
    .Y(n3));
 DFFHQNx1_ASAP7_75t_L \u_reg.q_reg$_DFF_P_  (.CLK(n2),
    .D(n3),
    .QN(y));
 BUFx2_ASAP7_75t_L hold1 (.A(y),
    .Y(q[0]));
 TIEHIx1_ASAP7_75t_L _103_ (.H(one));
 TIELOx1_ASAP7_75t_L _104_ (.L(zero));
 fakeram_256x64 \u_ring.u_ram.u_macro  (.ce_in(one),
    .clk(n2),
    .we_in(zero),
    .addr_in({zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    one}),
    .rd_out({q[1]}));
 FILLERxp5_ASAP7_75t_L FILLER_0_12 ();
 FILLER_ASAP7_75t_L FILLER_3_40 ();
 DECAPx4_ASAP7_75t_L FILLER_5_8 ();
 assign addr[0] = one;
endmodule
