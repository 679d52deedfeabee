module slvt_bad (a,
    b,
    clk,
    y);
 input a;
 input b;
 input clk;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire [63:0] rdata;

 TAPCELL_ASAP7_75t_R TAP_0 ();
 TAPCELL_ASAP7_75t_R TAP_1 ();
 TAPCELL_ASAP7_75t_R TAP_2 ();
 TAPCELL_ASAP7_75t_R TAP_3 ();
 FILLER_ASAP7_75t_R FILLER_0 ();
 DECAPx2_ASAP7_75t_R DECAP_0 ();
 NAND2x1_ASAP7_75t_SL _1_ (.A(a),
    .B(b),
    .Y(n1));
 INVx2_ASAP7_75t_SL _2_ (.A(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_SL _3_ (.A(n2),
    .Y(n3));
 NOR2x1_ASAP7_75t_R _4_ (.A(n3),
    .B(a),
    .Y(n4));
 INVx1_ASAP7_75t_R _5_ (.A(n4),
    .Y(n5));
 AND2x2_ASAP7_75t_L _6_ (.A(n5),
    .B(b),
    .Y(n6));
 BUFx2_ASAP7_75t_R _7_ (.A(n6),
    .Y(n7));
 DFFHQNx1_ASAP7_75t_L y_reg (.CLK(clk),
    .D(n7),
    .QN(y));
 fakeram_256x64 u_macro (.clk(clk),
    .ce_in(a),
    .we_in(b),
    .addr_in({a, a, a, a, a, a, a, a}),
    .wd_in({64{b}}),
    .rd_out(rdata));
endmodule
