module lisp_engine (clk, rst_n, scan_en, enable, pt_in, pt_out);
  input clk;
  input rst_n;
  input scan_en;
  input enable;
  input [7:0] pt_in;
  output [7:0] pt_out;
  wire [7:0] north;
  wire [7:0] north_n;
  wire [7:0] south_n;
  wire extra;
  wire extra_n;
  wire held;
  wire cleared;
  wire gated_clk;
  wire inverted;

  // bit 0 is correct
  DFFHQNx1_ASAP7_75t_L \north_reg[0] (.CLK(clk), .D(pt_in[0]), .QN(north_n[0]));
  INVx1_ASAP7_75t_R u_inv_0 (.A(north_n[0]), .Y(north[0]));
  DFFHQNx1_ASAP7_75t_L \south_reg[0] (.CLK(clk), .D(north[0]), .QN(south_n[0]));
  INVx2_ASAP7_75t_R u_out_0 (.A(south_n[0]), .Y(pt_out[0]));

  // bit 1 has a third stage
  DFFHQNx1_ASAP7_75t_L \north_reg[1] (.CLK(clk), .D(pt_in[1]), .QN(north_n[1]));
  INVx1_ASAP7_75t_R u_inv_1 (.A(north_n[1]), .Y(north[1]));
  DFFHQNx1_ASAP7_75t_L \extra_reg[1] (.CLK(clk), .D(north[1]), .QN(extra_n));
  INVx1_ASAP7_75t_R u_extra_1 (.A(extra_n), .Y(extra));
  DFFHQNx1_ASAP7_75t_L \south_reg[1] (.CLK(clk), .D(extra), .QN(south_n[1]));
  INVx2_ASAP7_75t_R u_out_1 (.A(south_n[1]), .Y(pt_out[1]));

  // bit 2 has an enable: the first stage holds its value unless enable is high
  DFFHQNx1_ASAP7_75t_L \north_reg[2] (.CLK(clk), .D(held), .QN(north_n[2]));
  INVx1_ASAP7_75t_R u_inv_2 (.A(north_n[2]), .Y(north[2]));
  AO22x1_ASAP7_75t_R u_hold_2 (.A1(enable), .A2(pt_in[2]), .B1(rst_n), .B2(north[2]), .Y(held));
  DFFHQNx1_ASAP7_75t_L \south_reg[2] (.CLK(clk), .D(north[2]), .QN(south_n[2]));
  INVx2_ASAP7_75t_R u_out_2 (.A(south_n[2]), .Y(pt_out[2]));

  // bit 3 has a synchronous reset between the stages
  DFFHQNx1_ASAP7_75t_L \north_reg[3] (.CLK(clk), .D(pt_in[3]), .QN(north_n[3]));
  INVx1_ASAP7_75t_R u_inv_3 (.A(north_n[3]), .Y(north[3]));
  AND2x2_ASAP7_75t_R u_clear_3 (.A(north[3]), .B(rst_n), .Y(cleared));
  DFFHQNx1_ASAP7_75t_L \south_reg[3] (.CLK(clk), .D(cleared), .QN(south_n[3]));
  INVx2_ASAP7_75t_R u_out_3 (.A(south_n[3]), .Y(pt_out[3]));

  // bits 4 and 5 are crossed
  DFFHQNx1_ASAP7_75t_L \north_reg[4] (.CLK(clk), .D(pt_in[5]), .QN(north_n[4]));
  INVx1_ASAP7_75t_R u_inv_4 (.A(north_n[4]), .Y(north[4]));
  DFFHQNx1_ASAP7_75t_L \south_reg[4] (.CLK(clk), .D(north[4]), .QN(south_n[4]));
  INVx2_ASAP7_75t_R u_out_4 (.A(south_n[4]), .Y(pt_out[4]));
  DFFHQNx1_ASAP7_75t_L \north_reg[5] (.CLK(clk), .D(pt_in[4]), .QN(north_n[5]));
  INVx1_ASAP7_75t_R u_inv_5 (.A(north_n[5]), .Y(north[5]));
  DFFHQNx1_ASAP7_75t_L \south_reg[5] (.CLK(clk), .D(north[5]), .QN(south_n[5]));
  INVx2_ASAP7_75t_R u_out_5 (.A(south_n[5]), .Y(pt_out[5]));

  // bit 6 is clocked through a clock gate
  ICGx1_ASAP7_75t_L u_gate_6 (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_L \north_reg[6] (.CLK(gated_clk), .D(pt_in[6]), .QN(north_n[6]));
  INVx1_ASAP7_75t_R u_inv_6 (.A(north_n[6]), .Y(north[6]));
  DFFHQNx1_ASAP7_75t_L \south_reg[6] (.CLK(clk), .D(north[6]), .QN(south_n[6]));
  INVx2_ASAP7_75t_R u_out_6 (.A(south_n[6]), .Y(pt_out[6]));

  // bit 7 comes out inverted
  DFFHQNx1_ASAP7_75t_L \north_reg[7] (.CLK(clk), .D(pt_in[7]), .QN(north_n[7]));
  INVx1_ASAP7_75t_R u_inv_7 (.A(north_n[7]), .Y(north[7]));
  DFFHQNx1_ASAP7_75t_L \south_reg[7] (.CLK(clk), .D(north[7]), .QN(south_n[7]));
  BUFx2_ASAP7_75t_R u_out_7 (.A(south_n[7]), .Y(pt_out[7]));
endmodule
