module slvt_leaf (a, y);
  input a;
  output y;
  wire n;

  INVx1_ASAP7_75t_SL u_0 (.A(a), .Y(n));
  INVx1_ASAP7_75t_R u_1 (.A(n), .Y(y));
endmodule

module slvt_level (clk, a, b, y, q);
  input clk;
  input a;
  input b;
  output y;
  output q;
  wire [5:0] n;
  wire [255:0] ram_out;

  // three of ten standard cells are SLVT: 30%, fill, tap and decap aside
  slvt_leaf u_leaf_0 (.a(a), .y(n[0]));
  slvt_leaf u_leaf_1 (.a(n[0]), .y(n[1]));
  NOR2x1_ASAP7_75t_SL u_2 (.A(n[1]), .B(b), .Y(n[2]));
  AND2x2_ASAP7_75t_R u_3 (.A(n[2]), .B(a), .Y(n[3]));
  OR2x2_ASAP7_75t_L u_4 (.A(n[3]), .B(b), .Y(n[4]));
  BUFx2_ASAP7_75t_L u_5 (.A(n[4]), .Y(y));
  DFFHQNx1_ASAP7_75t_L u_6 (.CLK(clk), .D(n[4]), .QN(n[5]));
  INVx1_ASAP7_75t_R u_7 (.A(n[5]), .Y(q));
  fakeram7_64x256 u_ram (.clk(clk), .ce_in(a), .we_in(b), .addr_in(6'd0), .wd_in(256'd0), .rd_out(ram_out));
  TAPCELL_ASAP7_75t_SL u_tap_0 ();
  TAPCELL_ASAP7_75t_SL u_tap_1 ();
  FILLERxp5_ASAP7_75t_SL u_fill_0 ();
  FILLERxp5_ASAP7_75t_SL u_fill_1 ();
  FILLER_ASAP7_75t_SL u_fill_2 ();
  DECAPx2_ASAP7_75t_SL u_decap_0 ();
  DECAPx4_ASAP7_75t_SL u_decap_1 ();
endmodule
