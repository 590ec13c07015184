module lisp_pipe
  import lisp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              desc_valid,
  output logic              desc_ready,
  input  logic [DESC_W-1:0] desc_data,
  output logic              hdr_valid,
  input  logic              hdr_ready,
  output logic [HDR_W-1:0]  hdr_data,
  input  logic              upd_valid,
  input  logic [UPD_W-1:0]  upd_data,
  output logic              upd_credit,
  output logic              punt_valid,
  output logic [PUNT_W-1:0] punt_data,
  input  logic [15:0]       cfg_udp_dport,
  input  logic [7:0]        cfg_ttl,
  input  logic              cfg_enable,
  output logic              stat_lookup,
  output logic              stat_encap,
  output logic              stat_drop,
  output logic              stat_punt,
  output logic              stat_upd_drop,
  input  logic [2:0]        pipe_id,
  input  logic              scan_en,
  input  logic              test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]       scan_out
);

  // chains are stitched in the flow
  assign scan_out = '0;

  // stages, counted in edges from the descriptor transfer
  localparam int L = TRIE_LEVELS;
  localparam int ST_MAP_A = 2 + 2 * L;
  localparam int ST_MAP_B = ST_MAP_A + 1;
  localparam int ST_LOC_A = ST_MAP_B + 1;
  localparam int ST_RLOC_B = ST_LOC_A + 3;

  // clock regions
  localparam int R_FRONT = 0;
  localparam int R_TRIE = 1;
  localparam int R_MAP = R_TRIE + L;
  localparam int R_LOC = R_MAP + 1;
  localparam int R_RLOC = R_LOC + 1;
  localparam int R_HDR = R_RLOC + 1;
  localparam int R_CARRY = R_HDR + 1;
  localparam int GATES = R_CARRY + 1;
  localparam int R_OUT = GATES;
  localparam int R_UPD = GATES + 1;
  localparam int REPLICAS = GATES + 2;

  // reset, registered once, and test mode takes the pin so that test controls it.
  // the port control and the update fifo take the pin itself, so that the outputs
  // are quiet from the first edge of a reset and a word sent in the first cycle
  // after it is kept
  logic rst_q;
  logic rst_int_n;
  logic rst_port_n;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign rst_int_n = test_mode ? rst_n : rst_q;
  assign rst_port_n = rst_n;

  // stall and clock gates
  logic                stall_request;
  logic [REPLICAS-1:0] advance;
  logic [GATES-1:0]    gclk;

  stall_ctrl #(
    .REPLICAS(REPLICAS),
    .GATES   (GATES)
  ) u_stall_ctrl (
    .clk          (clk),
    .rst_n        (rst_int_n),
    .scan_en      (scan_en),
    .stall_request(stall_request),
    .advance      (advance),
    .gclk         (gclk)
  );

  // table updates and the shared write bus
  logic         slot;
  logic         slot_next;
  logic         marker_done;
  logic [3:0]   bus_table;
  logic [7:0]   bus_row;
  logic [127:0] bus_word;
  logic [127:0] bus_staged;

  upd_ctrl u_upd_ctrl (
    .clk          (clk),
    .rst_n        (rst_port_n),
    .scan_en      (scan_en),
    .advance      (advance[R_UPD]),
    .upd_valid    (upd_valid),
    .upd_data     (upd_data),
    .marker_done  (marker_done),
    .upd_credit   (upd_credit),
    .stat_upd_drop(stat_upd_drop),
    .slot         (slot),
    .slot_next    (slot_next),
    .bus_table    (bus_table),
    .bus_row      (bus_row),
    .bus_word     (bus_word),
    .bus_staged   (bus_staged)
  );

  // input register
  logic              s0_valid;
  logic              s0_marker;
  logic [DESC_W-1:0] s0_data;

  pipe_in u_pipe_in (
    .clk          (clk),
    .gclk         (gclk[R_FRONT]),
    .rst_n        (rst_int_n),
    .rst_port_n   (rst_port_n),
    .cfg_enable   (cfg_enable),
    .stall_request(stall_request),
    .slot         (slot),
    .slot_next    (slot_next),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .s0_valid     (s0_valid),
    .s0_marker    (s0_marker),
    .s0_data      (s0_data)
  );

  // side pipeline
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ST_RLOC_B:1][23:0]    iid_at;
  logic [ST_RLOC_B:1][15:0]    tag_at;
  logic [ST_RLOC_B-1:1][15:0]  len_at;
  logic [ST_MAP_B:1][31:0]     dip_at;
  logic [ST_MAP_A-1:2]         hit_at;
  logic [ST_RLOC_B:3][19:0]    hash_at;
  logic [ST_RLOC_B:ST_MAP_B+1][11:0] result_at;
  logic [31:0]                 hash;
  /* verilator lint_on UNUSEDSIGNAL */

  carry #(.WIDTH(24), .DEPTH(ST_RLOC_B)) u_carry_iid (
    .clk(gclk[R_CARRY]),
    .d  (s0_data[D_IID_HI:D_IID_LO]),
    .q  (iid_at)
  );

  carry #(.WIDTH(16), .DEPTH(ST_RLOC_B)) u_carry_tag (
    .clk(gclk[R_CARRY]),
    .d  (s0_data[D_TAG_HI:D_TAG_LO]),
    .q  (tag_at)
  );

  carry #(.WIDTH(16), .DEPTH(ST_RLOC_B - 1)) u_carry_len (
    .clk(gclk[R_CARRY]),
    .d  (s0_data[D_LEN_HI:D_LEN_LO]),
    .q  (len_at)
  );

  carry #(.WIDTH(32), .DEPTH(ST_MAP_B)) u_carry_dip (
    .clk(gclk[R_CARRY]),
    .d  (s0_data[D_DIP_HI:D_DIP_LO]),
    .q  (dip_at)
  );

  // instance table
  logic       s1_valid;
  logic       s1_marker;
  logic       s1_hit;
  logic [3:0] s1_net;

  iid_table u_iid_table (
    .gclk     (gclk[R_FRONT]),
    .rst_n    (rst_int_n),
    .s0_valid (s0_valid),
    .s0_marker(s0_marker),
    .s0_iid   (s0_data[D_IID_HI:D_IID_LO]),
    .bus_table(bus_table),
    .bus_row  (bus_row),
    .bus_word (bus_word[31:0]),
    .s1_valid (s1_valid),
    .s1_marker(s1_marker),
    .s1_hit   (s1_hit),
    .s1_net   (s1_net)
  );

  carry #(.WIDTH(1), .DEPTH(ST_MAP_A - 2)) u_carry_hit (
    .clk(gclk[R_CARRY]),
    .d  (s1_hit),
    .q  (hit_at)
  );

  // flow hash beside the trie
  flow_hash u_flow_hash (
    .gclk (gclk[R_FRONT]),
    .tuple(s0_data[TUPLE_HI:TUPLE_LO]),
    .hash (hash)
  );

  carry #(.WIDTH(20), .DEPTH(ST_RLOC_B - 2)) u_carry_hash (
    .clk(gclk[R_CARRY]),
    .d  ({hash[29:16], hash[5:0]}),
    .q  (hash_at)
  );

  // trie walk, index k is the input of level k
  logic [L:0]       walk_valid;
  logic [L:0]       walk_marker;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [L:0]       walk_go;
  logic [L:0][5:0]  walk_row;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [L:0]       walk_leaf;
  logic [L:0][8:0]  walk_entry;

  assign walk_valid[0] = s1_valid;
  assign walk_marker[0] = s1_marker;
  assign walk_go[0] = s1_hit;
  assign walk_row[0] = {2'b00, s1_net};
  assign walk_leaf[0] = 1'b0;
  assign walk_entry[0] = '0;

  for (genvar k = 0; k < L; k++) begin : g_level
    trie_level #(
      .LEVEL(k),
      .LAST (k == L - 1)
    ) u_level (
      .gclk      (gclk[R_TRIE + k]),
      .rst_n     (rst_int_n),
      .scan_en   (scan_en),
      .in_valid  (walk_valid[k]),
      .in_marker (walk_marker[k]),
      .in_walk   (walk_go[k]),
      .in_row    (walk_row[k]),
      .in_leaf   (walk_leaf[k]),
      .in_entry  (walk_entry[k]),
      .nibble    (dip_at[2 + 2 * k][31 - 4 * k -: 4]),
      .bus_table (bus_table),
      .bus_row   (bus_row),
      .bus_data  ({bus_word, bus_staged}),
      .out_valid (walk_valid[k + 1]),
      .out_marker(walk_marker[k + 1]),
      .out_walk  (walk_go[k + 1]),
      .out_row   (walk_row[k + 1]),
      .out_leaf  (walk_leaf[k + 1]),
      .out_entry (walk_entry[k + 1])
    );
  end

  // map-cache
  logic       map_valid;
  logic       map_marker;
  logic [1:0] map_action;
  logic [1:0] map_reason;
  logic [7:0] map_set;
  logic [7:0] map_lsb;

  map_cache u_map_cache (
    .gclk      (gclk[R_MAP]),
    .rst_n     (rst_int_n),
    .scan_en   (scan_en),
    .in_valid  (walk_valid[L]),
    .in_marker (walk_marker[L]),
    .in_hit    (hit_at[ST_MAP_A - 1]),
    .in_leaf   (walk_leaf[L]),
    .in_entry  (walk_entry[L]),
    .bus_table (bus_table),
    .bus_row   (bus_row),
    .bus_word  (bus_word),
    .out_valid (map_valid),
    .out_marker(map_marker),
    .out_action(map_action),
    .out_reason(map_reason),
    .out_set   (map_set),
    .out_lsb   (map_lsb)
  );

  carry #(.WIDTH(12), .DEPTH(ST_RLOC_B - ST_MAP_B)) u_carry_result (
    .clk(gclk[R_CARRY]),
    .d  ({map_action, map_reason, map_lsb}),
    .q  (result_at)
  );

  // punt records
  punt_gen u_punt_gen (
    .clk       (clk),
    .gclk      (gclk[R_MAP]),
    .rst_n     (rst_port_n),
    .advance   (advance[R_MAP]),
    .in_valid  (map_valid),
    .in_action (map_action),
    .in_reason (map_reason),
    .iid       (iid_at[ST_MAP_B]),
    .dip       (dip_at[ST_MAP_B]),
    .pipe_id   (pipe_id),
    .punt_valid(punt_valid),
    .punt_data (punt_data)
  );

  // locator choice
  logic       loc_valid;
  logic       loc_read;
  logic [7:0] loc_base;
  logic [2:0] loc_choice;

  loc_select u_loc_select (
    .gclk      (gclk[R_LOC]),
    .rst_n     (rst_int_n),
    .scan_en   (scan_en),
    .in_valid  (map_valid),
    .in_marker (map_marker),
    .in_action (map_action),
    .in_set    (map_set),
    .hash      (hash_at[ST_LOC_A][5:0]),
    .bus_table (bus_table),
    .bus_row   (bus_row),
    .bus_word  (bus_word[63:0]),
    .out_valid (loc_valid),
    .out_marker(marker_done),
    .out_read  (loc_read),
    .out_base  (loc_base),
    .out_choice(loc_choice)
  );

  // rloc read
  logic        rloc_valid;
  logic [31:0] rloc_dst;
  logic [31:0] rloc_src;

  rloc_table u_rloc_table (
    .gclk     (gclk[R_RLOC]),
    .rst_n    (rst_int_n),
    .scan_en  (scan_en),
    .in_valid (loc_valid),
    .in_marker(marker_done),
    .in_read  (loc_read),
    .in_base  (loc_base),
    .in_choice(loc_choice),
    .bus_table(bus_table),
    .bus_row  (bus_row),
    .bus_word (bus_word[63:0]),
    .out_valid(rloc_valid),
    .out_dst  (rloc_dst),
    .out_src  (rloc_src)
  );

  // header build
  logic             nonce_step;
  logic [23:0]      nonce;
  logic             record_valid;
  logic [HDR_W-1:0] record;

  nonce_gen u_nonce_gen (
    .gclk   (gclk[R_HDR]),
    .rst_n  (rst_int_n),
    .pipe_id(pipe_id),
    .step   (nonce_step),
    .nonce  (nonce)
  );

  hdr_build u_hdr_build (
    .gclk         (gclk[R_HDR]),
    .rst_n        (rst_int_n),
    .cfg_ttl      (cfg_ttl),
    .cfg_udp_dport(cfg_udp_dport),
    .len          (len_at[ST_RLOC_B - 1]),
    .in_valid     (rloc_valid),
    .in_action    (result_at[ST_RLOC_B][11:10]),
    .in_reason    (result_at[ST_RLOC_B][9:8]),
    .in_lsb       (result_at[ST_RLOC_B][7:0]),
    .in_iid       (iid_at[ST_RLOC_B]),
    .in_tag       (tag_at[ST_RLOC_B]),
    .in_hash      (hash_at[ST_RLOC_B][19:6]),
    .in_dst       (rloc_dst),
    .in_src       (rloc_src),
    .nonce        (nonce),
    .step         (nonce_step),
    .out_valid    (record_valid),
    .out_record   (record)
  );

  // output register and skid
  pipe_out u_pipe_out (
    .clk          (clk),
    .rst_n        (rst_port_n),
    .scan_en      (scan_en),
    .advance      (advance[R_OUT]),
    .in_valid     (record_valid),
    .in_record    (record),
    .hdr_valid    (hdr_valid),
    .hdr_ready    (hdr_ready),
    .hdr_data     (hdr_data),
    .stall_request(stall_request),
    .stat_lookup  (stat_lookup),
    .stat_encap   (stat_encap),
    .stat_drop    (stat_drop),
    .stat_punt    (stat_punt)
  );

endmodule
