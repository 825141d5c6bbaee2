module slvt_share_high (a, b, clk, y, z);
  input a;
  input b;
  input clk;
  output y;
  output z;
  wire n0;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire [31:0] rd;

  // 3 of the 10 logic cells are SLVT, but only 3 of 14 with the physical cells
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv_0 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_R u_inv_1 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_R u_inv_2 (.A(n4), .Y(n5));
  AND2x2_ASAP7_75t_L u_and (.A(n5), .B(a), .Y(n6));
  DFFHQNx1_ASAP7_75t_R u_flop_0 (.CLK(clk), .D(n6), .QN(y));
  DFFHQNx1_ASAP7_75t_L u_flop_1 (.CLK(clk), .D(n5), .QN(z));
  TIELOx1_ASAP7_75t_R u_tie (.L(n0));
  OR2x2_ASAP7_75t_R u_or (.A(n0), .B(b), .Y());
  TAPCELL_ASAP7_75t_R PHY_TAP_0 ();
  TAPCELL_ASAP7_75t_R PHY_TAP_1 ();
  DECAPx2_ASAP7_75t_R DECAP_0 ();
  FILLERxp5_ASAP7_75t_R FILLER_0 ();
  fakeram7_256x32 u_macro (.clk(clk), .rd_out(rd), .we_in(n0), .ce_in(n0), .addr_in({n0, n0, n0, n0, n0, n0, n0, n0}),
    .wd_in({32{n0}}));
endmodule
