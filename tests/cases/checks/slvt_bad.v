module slvt_level (clk, a, b, y, q);
  input clk;
  input a;
  input b;
  output y;
  output q;
  wire [7:0] n;
  wire [255:0] ram_out;

  // four of ten standard cells are SLVT: 40%
  INVx1_ASAP7_75t_SL u_0 (.A(a), .Y(n[0]));
  NAND2x1_ASAP7_75t_SL u_1 (.A(n[0]), .B(b), .Y(n[1]));
  NOR2x1_ASAP7_75t_SL u_2 (.A(n[1]), .B(b), .Y(n[2]));
  BUFx2_ASAP7_75t_SL u_3 (.A(n[2]), .Y(n[3]));
  INVx1_ASAP7_75t_R u_4 (.A(n[3]), .Y(n[4]));
  AND2x2_ASAP7_75t_R u_5 (.A(n[4]), .B(a), .Y(n[5]));
  OR2x2_ASAP7_75t_L u_6 (.A(n[5]), .B(b), .Y(n[6]));
  BUFx2_ASAP7_75t_L u_7 (.A(n[6]), .Y(y));
  DFFHQNx1_ASAP7_75t_L u_8 (.CLK(clk), .D(n[6]), .QN(n[7]));
  INVx1_ASAP7_75t_SRAM u_9 (.A(n[7]), .Y(q));
  fakeram7_64x256 u_ram (.clk(clk), .ce_in(a), .we_in(b), .addr_in(6'd0), .wd_in(256'd0), .rd_out(ram_out));
  TAPCELL_ASAP7_75t_R u_tap ();
  FILLERxp5_ASAP7_75t_R u_fill ();
endmodule
