module stage_plain (clk, d, q);
  input clk;
  input [3:0] d;
  output [3:0] q;
  wire [3:0] q_n;

  DFFHQNx1_ASAP7_75t_L \q_reg[0] (.CLK(clk), .D(d[0]), .QN(q_n[0]));
  DFFHQNx1_ASAP7_75t_L \q_reg[1] (.CLK(clk), .D(d[1]), .QN(q_n[1]));
  DFFHQNx2_ASAP7_75t_L \q_reg[2] (.CLK(clk), .D(d[2]), .QN(q_n[2]));
  DFFHQNx1_ASAP7_75t_L \q_reg[3] (.CLK(clk), .D(d[3]), .QN(q_n[3]));
  INVx1_ASAP7_75t_R u_inv_0 (.A(q_n[0]), .Y(q[0]));
  INVx1_ASAP7_75t_R u_inv_1 (.A(q_n[1]), .Y(q[1]));
  INVx1_ASAP7_75t_R u_inv_2 (.A(q_n[2]), .Y(q[2]));
  INVx1_ASAP7_75t_R u_inv_3 (.A(q_n[3]), .Y(q[3]));
endmodule

module stage_scan (clk, scan_en, scan_in, d, q);
  input clk;
  input scan_en;
  input scan_in;
  input [3:0] d;
  output [3:0] q;
  wire [3:0] q_n;
  wire [3:0] q_n_buffered;

  // scan flops, stitched in a chain, with the enable held low in functional operation
  SDFHx1_ASAP7_75t_L \q_reg[0] (.CLK(clk), .D(d[0]), .SE(scan_en), .SI(scan_in), .QN(q_n[0]));
  SDFHx1_ASAP7_75t_L \q_reg[1] (.CLK(clk), .D(d[1]), .SE(scan_en), .SI(q[0]), .QN(q_n[1]));
  SDFHx1_ASAP7_75t_L \q_reg[2] (.CLK(clk), .D(d[2]), .SE(scan_en), .SI(q[1]), .QN(q_n[2]));
  SDFHx1_ASAP7_75t_L \q_reg[3] (.CLK(clk), .D(d[3]), .SE(scan_en), .SI(q[2]), .QN(q_n[3]));
  BUFx2_ASAP7_75t_R u_buf_0 (.A(q_n[0]), .Y(q_n_buffered[0]));
  HB1xp67_ASAP7_75t_R u_hold_1 (.A(q_n[1]), .Y(q_n_buffered[1]));
  BUFx2_ASAP7_75t_R u_buf_2 (.A(q_n[2]), .Y(q_n_buffered[2]));
  BUFx2_ASAP7_75t_R u_buf_3 (.A(q_n[3]), .Y(q_n_buffered[3]));
  INVx1_ASAP7_75t_R u_inv_0 (.A(q_n_buffered[0]), .Y(q[0]));
  INVx1_ASAP7_75t_R u_inv_1 (.A(q_n_buffered[1]), .Y(q[1]));
  INVx1_ASAP7_75t_R u_inv_2 (.A(q_n_buffered[2]), .Y(q[2]));
  INVx1_ASAP7_75t_R u_inv_3 (.A(q_n_buffered[3]), .Y(q[3]));
endmodule

module lisp_engine (clk, scan_en, scan_in, pt_in, pt_out);
  input clk;
  input scan_en;
  input scan_in;
  input [3:0] pt_in;
  output [3:0] pt_out;
  wire [3:0] north;
  wire [3:0] south;
  wire clk_root;
  wire clk_south;

  BUFx4_ASAP7_75t_R u_clock_root (.A(clk), .Y(clk_root));
  BUFx4_ASAP7_75t_R u_clock_south (.A(clk_root), .Y(clk_south));
  stage_plain u_pt_north (.clk(clk_root), .d(pt_in), .q(north));
  stage_scan u_pt_south (.clk(clk_south), .scan_en(scan_en), .scan_in(scan_in), .d({north[3:2], north[1], north[0]}), .q(south));
  assign pt_out = south;
endmodule
