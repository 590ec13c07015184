module flat_block (clk, d, q);
  input clk;
  input d;
  output q;
  wire first_n;
  wire middle;

  DFFHQNx1_ASAP7_75t_L first_reg (.CLK(clk), .D(d), .QN(first_n));
  INVx1_ASAP7_75t_R u_inv (.A(first_n), .Y(middle));
  DFFHQNx1_ASAP7_75t_L second_reg (.CLK(clk), .D(middle), .QN(q));
endmodule
