module hdr_build
  import lisp_pkg::*;
(
  input  logic             gclk,
  input  logic             rst_n,
  input  logic [7:0]       cfg_ttl,
  input  logic [15:0]      cfg_udp_dport,
  input  logic [15:0]      len,
  input  logic             in_valid,
  input  logic [1:0]       in_action,
  input  logic [1:0]       in_reason,
  input  logic [7:0]       in_lsb,
  input  logic [23:0]      in_iid,
  input  logic [15:0]      in_tag,
  input  logic [13:0]      in_hash,
  input  logic [31:0]      in_dst,
  input  logic [31:0]      in_src,
  input  logic [23:0]      nonce,
  output logic             step,
  output logic             out_valid,
  output logic [HDR_W-1:0] out_record
);

  // lengths, one stage ahead of the record so that the sum below starts from a register
  logic [15:0] total_length;
  logic [15:0] udp_length;
  logic [15:0] total_length_next;
  logic [15:0] udp_length_next;

  prefix_adder #(.WIDTH(16)) u_total_length (
    .a        (len),
    .b        (OUTER_OVERHEAD),
    .carry_in (1'b0),
    .sum      (total_length_next),
    /* verilator lint_off PINCONNECTEMPTY */
    .carry_out()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  prefix_adder #(.WIDTH(16)) u_udp_length (
    .a        (len),
    .b        (UDP_OVERHEAD),
    .carry_in (1'b0),
    .sum      (udp_length_next),
    /* verilator lint_off PINCONNECTEMPTY */
    .carry_out()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  always_ff @(posedge gclk) begin
    total_length <= total_length_next;
    udp_length <= udp_length_next;
  end

  // fixed header words, summed once from the static configuration
  // the ttl travels with the sum taken from it, so a record never pairs one ttl with another's checksum
  logic [19:0] fixed_sum;
  logic [7:0]  fixed_ttl;
  logic [15:0] fixed_dport;

  always_ff @(posedge gclk) begin
    fixed_sum <= 20'(16'h4500) + 20'(IPV4_FLAGS_FRAG) + 20'({cfg_ttl, PROTO_UDP});
    fixed_ttl <= cfg_ttl;
    fixed_dport <= cfg_udp_dport;
  end

  // carry-save tree of the six varying words, then one prefix add.
  // the words total less than 2^19, so the top carry is always zero
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [39:0] compress(input logic [19:0] x, input logic [19:0] y, input logic [19:0] z);
    logic [19:0] sum_bits;
    logic [19:0] carry_bits;
    sum_bits = x ^ y ^ z;
    carry_bits = (x & y) | (x & z) | (y & z);
    return {carry_bits[18:0], 1'b0, sum_bits};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic [39:0] level_1a;
  logic [39:0] level_1b;
  logic [39:0] level_2;
  logic [39:0] level_3;
  logic [19:0] sum_next;

  assign level_1a = compress(fixed_sum, 20'(total_length), 20'(in_src[31:16]));
  assign level_1b = compress(20'(in_src[15:0]), 20'(in_dst[31:16]), 20'(in_dst[15:0]));
  assign level_2 = compress(level_1a[19:0], level_1a[39:20], level_1b[19:0]);
  assign level_3 = compress(level_2[19:0], level_2[39:20], level_1b[39:20]);

  prefix_adder #(.WIDTH(20)) u_sum (
    .a        (level_3[19:0]),
    .b        (level_3[39:20]),
    .carry_in (1'b0),
    .sum      (sum_next),
    /* verilator lint_off PINCONNECTEMPTY */
    .carry_out()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // stage 1: fields and the raw checksum sum
  logic        valid_1;
  logic [1:0]  action_1;
  logic [1:0]  reason_1;
  logic [15:0] tag_1;
  logic [23:0] iid_1;
  logic [7:0]  lsb_1;
  logic [23:0] nonce_1;
  logic [15:0] sport_1;
  logic [15:0] total_length_1;
  logic [15:0] udp_length_1;
  logic [31:0] dst_1;
  logic [31:0] src_1;
  logic [19:0] sum_1;
  logic [7:0]  ttl_1;
  logic [15:0] dport_1;

  assign step = in_valid && in_action == ACT_ENCAP;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge gclk) begin
    action_1 <= in_action;
    reason_1 <= in_reason;
    tag_1 <= in_tag;
    iid_1 <= in_iid;
    lsb_1 <= in_lsb;
    nonce_1 <= nonce;
    sport_1 <= {2'b11, in_hash};
    total_length_1 <= total_length;
    udp_length_1 <= udp_length;
    dst_1 <= in_dst;
    src_1 <= in_src;
    sum_1 <= sum_next;
    ttl_1 <= fixed_ttl;
    dport_1 <= fixed_dport;
  end

  // stage 2: end-around carry, then the record.
  // the second add cannot carry out because the first leaves at most 0x000E when it does
  logic [15:0] fold;
  logic        fold_carry;
  logic [15:0] folded;
  logic [15:0] checksum;
  logic        encap;
  logic [HDR_W-1:0] record;

  prefix_adder #(.WIDTH(16)) u_fold (
    .a        (sum_1[15:0]),
    .b        (16'(sum_1[19:16])),
    .carry_in (1'b0),
    .sum      (fold),
    .carry_out(fold_carry)
  );

  prefix_adder #(.WIDTH(16)) u_wrap (
    .a        (fold),
    .b        (16'h0000),
    .carry_in (fold_carry),
    .sum      (folded),
    /* verilator lint_off PINCONNECTEMPTY */
    .carry_out()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign checksum = ~folded;
  assign encap = action_1 == ACT_ENCAP;

  always_comb begin
    record = '0;
    record[H_ACTION_HI:H_ACTION_LO] = action_1;
    record[H_TAG_HI:H_TAG_LO] = tag_1;
    if (action_1 == ACT_PUNT) begin
      record[289:288] = reason_1;
    end
    if (encap) begin
      record[H_IPV4_HI:H_IPV4_LO] = {16'h4500, total_length_1, 16'h0000, IPV4_FLAGS_FRAG,
                                     ttl_1, PROTO_UDP, checksum, src_1, dst_1};
      record[H_UDP_HI:H_UDP_LO] = {sport_1, dport_1, udp_length_1, 16'h0000};
      record[H_LISP_HI:H_LISP_LO] = {LISP_FLAGS, nonce_1, iid_1, lsb_1};
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_1;
    end
  end

  always_ff @(posedge gclk) begin
    out_record <= record;
  end

endmodule
