module withdrawn_bad (clk, a, b, c, d, y, q);
  input clk;
  input a;
  input b;
  input c;
  input d;
  output y;
  output q;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;

  INVx1_ASAP7_75t_SL u_inv_ok (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_R u_nand_weak (.A(n1), .B(b), .Y(n2));
  NAND4xp75_ASAP7_75t_L u_nand4 (.A(n2), .B(b), .C(c), .D(d), .Y(n3));
  AOI31xp67_ASAP7_75t_R u_aoi31 (.A1(a), .A2(b), .A3(c), .B(n3), .Y(n4));
  AOI22x1_ASAP7_75t_SL u_aoi22_ok (.A1(a), .A2(b), .B1(c), .B2(n4), .Y(n5));
  AO331x1_ASAP7_75t_SL u_ao331_ok (.A1(a), .A2(b), .A3(c), .B1(d), .B2(n1), .B3(n2), .C(n5), .Y(y));
  DFFHQNx1_ASAP7_75t_SL \u_flop_slvt[0] (.CLK(clk), .D(n5), .QN(q));
  FILLERxp5_ASAP7_75t_R u_filler ();
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
