module iid_table
  import lisp_pkg::*;
(
  input  logic        gclk,
  input  logic        rst_n,
  input  logic        s0_valid,
  input  logic        s0_marker,
  input  logic [23:0] s0_iid,
  input  logic [3:0]  bus_table,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  bus_row,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] bus_word,
  output logic        s1_valid,
  output logic        s1_marker,
  output logic        s1_hit,
  output logic [3:0]  s1_net
);

  logic        entry_valid [16];
  logic [3:0]  entry_net [16];
  logic [23:0] entry_iid [16];

  // table write, at the edge where the marker leaves the input register
  always_ff @(posedge gclk) begin
    if (s0_marker && bus_table == TBL_IID) begin
      entry_valid[bus_row[3:0]] <= bus_word[I_VALID];
      entry_net[bus_row[3:0]] <= bus_word[I_NET_HI:I_NET_LO];
      entry_iid[bus_row[3:0]] <= bus_word[I_IID_HI:I_IID_LO];
    end
  end

  // lowest matching entry wins
  logic [15:0] match;
  logic [15:0] first;
  logic [3:0]  net;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      match[i] = entry_valid[i] && entry_iid[i] == s0_iid;
    end
  end

  assign first = match & ~(match - 16'd1);

  always_comb begin
    net = '0;
    for (int i = 0; i < 16; i++) begin
      net = net | ({4{first[i]}} & entry_net[i]);
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_marker <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s1_marker <= s0_marker;
    end
  end

  always_ff @(posedge gclk) begin
    s1_hit <= |match;
    s1_net <= net;
  end

endmodule
