module lisp_pipe (clk, rst_n, desc_valid, desc_ready, desc_data, hdr_valid, hdr_ready, hdr_data, upd_valid, upd_data,
  upd_credit, punt_valid, punt_data, cfg_udp_dport, cfg_ttl, cfg_enable, stat_lookup, stat_encap, stat_drop, stat_punt,
  stat_upd_drop, pipe_id, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input desc_valid;
  output desc_ready;
  input [159:0] desc_data;
  output hdr_valid;
  input hdr_ready;
  output [319:0] hdr_data;
  input upd_valid;
  input [159:0] upd_data;
  output upd_credit;
  output punt_valid;
  output [63:0] punt_data;
  input [15:0] cfg_udp_dport;
  input [7:0] cfg_ttl;
  input cfg_enable;
  output stat_lookup;
  output stat_encap;
  output stat_drop;
  output stat_punt;
  output stat_upd_drop;
  input [2:0] pipe_id;
  input scan_en;
  input test_mode;
  input [15:0] scan_in;
  output [15:0] scan_out;
  wire ready_d;
  wire ready_n;
  wire valid_d;
  wire valid_n;
  wire credit_d;
  wire credit_n;
  wire punt_n;
  wire punt_d;
  wire low;

  // ready, valid and credit flops are cleared by the synchronous reset
  AND2x2_ASAP7_75t_R u_ready_d (.A(rst_n), .B(cfg_enable), .Y(ready_d));
  DFFHQNx1_ASAP7_75t_L ready_reg (.CLK(clk), .D(ready_d), .QN(ready_n));
  INVx1_ASAP7_75t_R u_ready (.A(ready_n), .Y(desc_ready));
  AND2x2_ASAP7_75t_R u_valid_d (.A(rst_n), .B(desc_valid), .Y(valid_d));
  DFFHQNx1_ASAP7_75t_L valid_reg (.CLK(clk), .D(valid_d), .QN(valid_n));
  INVx1_ASAP7_75t_R u_valid (.A(valid_n), .Y(hdr_valid));
  AND2x2_ASAP7_75t_R u_credit_d (.A(rst_n), .B(upd_valid), .Y(credit_d));
  DFFHQNx1_ASAP7_75t_L credit_reg (.CLK(clk), .D(credit_d), .QN(credit_n));
  INVx1_ASAP7_75t_R u_credit (.A(credit_n), .Y(upd_credit));

  // the punt flop has lost its reset and only holds its value
  DFFHQNx1_ASAP7_75t_L punt_reg (.CLK(clk), .D(punt_d), .QN(punt_n));
  INVx1_ASAP7_75t_R u_punt (.A(punt_n), .Y(punt_valid));
  BUFx2_ASAP7_75t_R u_punt_d (.A(punt_valid), .Y(punt_d));

  TIELOx1_ASAP7_75t_R u_low (.L(low));
  assign hdr_data = {320{low}};
  assign punt_data = {64{low}};
  assign stat_lookup = low;
  assign stat_encap = low;
  assign stat_drop = low;
  assign stat_punt = low;
  assign stat_upd_drop = low;
  assign scan_out = {16{low}};
endmodule
