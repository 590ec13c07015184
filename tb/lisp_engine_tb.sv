`timescale 1ns/1ps

module lisp_engine_tb;
  import lisp_pkg::*;

  localparam int NPIPE = 8;
  localparam int MAX_LOAD = 256;
  localparam int MAX_TEMPLATES = 2048;
  localparam int MAX_VARIANTS = 2048;
  localparam int MAX_MID = 64;
  localparam int MAX_POOL = 4096;
  localparam int MAX_POOLS = 16;
  localparam int MAX_REGS = 128;
  localparam int LATENCY = 27;
  localparam int LATENCY_LIMIT = 29;
  localparam int WATCHDOG_NS = 120000;
  localparam int HELD_MAX = 3;
  localparam int UPD_FIFO_DEPTH = 4;
  localparam int SHAPER_INTERVAL = 300;
  localparam int SHAPER_MARGIN = 100;
  localparam int TRACE_CYCLES = 4000;
  localparam int IID_WORDS = 16;
  localparam int CREDIT_LAG = 8;

  localparam int POOL_MIX = 0;
  localparam int POOL_MISS = 1;
  localparam int POOL_SWEEP = 2;
  localparam int POOL_ORDER = 3;
  localparam int POOL_STAGED = 4;
  localparam int POOL_ENCAP = 5;
  localparam int POOL_IID = 6;

  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_ENABLE = 12'h004;
  localparam logic [11:0] A_UDP_DPORT = 12'h008;
  localparam logic [11:0] A_OUTER_TTL = 12'h00C;
  localparam logic [11:0] A_GLOBAL_BUCKET = 12'h010;
  localparam logic [11:0] A_PUNTS_SENT = 12'h200;

  localparam logic [31:0] ID_VALUE = 32'h4C495350;
  localparam logic [15:0] DPORT_DEFAULT = 16'h10F5;
  localparam logic [7:0] TTL_DEFAULT = 8'h40;

  // ports
  logic clk;
  logic rst_n;
  logic [7:0] desc_valid;
  logic [7:0] desc_ready;
  logic [1279:0] desc_data;
  logic [7:0] hdr_valid;
  logic [7:0] hdr_ready;
  logic [2559:0] hdr_data;
  logic upd_valid;
  logic upd_ready;
  logic [159:0] upd_data;
  logic punt_valid;
  logic punt_ready;
  logic [63:0] punt_data;
  logic [511:0] pt_in;
  logic [511:0] pt_out;
  logic apb_clk;
  logic apb_rst_n;
  logic [11:0] apb_addr;
  logic apb_sel;
  logic apb_enable;
  logic apb_write;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic scan_en;
  logic test_mode;
  logic [151:0] scan_in;
  logic [151:0] scan_out;

  lisp_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_data(hdr_data),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .upd_data(upd_data),
    .punt_valid(punt_valid),
    .punt_ready(punt_ready),
    .punt_data(punt_data),
    .pt_in(pt_in),
    .pt_out(pt_out),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_addr(apb_addr),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case files
  logic [31:0] sizes [0:8];
  logic [159:0] load_mem [0:MAX_LOAD-1];
  logic [159:0] mid_mem [0:MAX_MID-1];
  logic [159:0] staged_mem [0:2];
  logic [159:0] template_mem [0:MAX_TEMPLATES-1];
  logic [23:0] template_index [0:MAX_TEMPLATES-1];
  logic [391:0] variant_mem [0:MAX_VARIANTS-1];
  logic [15:0] pool_mem [0:MAX_POOL-1];
  logic [31:0] pool_index [0:MAX_POOLS-1];
  logic [127:0] punt_plan [0:23];
  logic [127:0] shaper_plan [0:2];
  logic [79:0] register_mem [0:MAX_REGS-1];
  logic [31:0] iid_sizes [0:3];
  logic [159:0] iid_load [0:3*IID_WORDS-1];
  logic [23:0] iid_index [0:MAX_TEMPLATES-1];

  int n_load;
  int n_templates;
  int n_variants;
  int n_mid;
  int mid_drops;
  int n_regs;
  int sweep_base;
  string test;
  real period_ns;

  // scoreboard state
  typedef struct packed {
    logic [15:0] tmpl;
    logic [15:0] tag;
    logic [63:0] accept;
    logic strict;
    logic clean;
    logic wild;
  } expect_t;

  typedef struct packed {
    logic [15:0] dport;
    logic [7:0] ttl;
  } cfg_t;

  expect_t expect_q [NPIPE][$];
  logic [63:0] made_q [NPIPE][$];
  logic [63:0] pend_q [NPIPE][$];

  int errors;
  longint cycle;
  int core_low;
  int apb_low;
  bit core_judged;
  bit core_effect;
  bit apb_effect;
  longint core_release_cycle;

  cfg_t cfg_cur;
  cfg_t cfg_old;
  bit cfg_transition;
  bit cfg_end_on_write;
  bit cfg_new_seen [NPIPE];
  logic [8:0] enable_cfg;
  bit enable_stable;
  bit ready_always;
  bit punt_quiet;
  bit accept_wild;
  bit clean [NPIPE];

  logic [23:0] nonce [NPIPE];
  logic [23:0] first_nonce [NPIPE];
  bit first_nonce_seen [NPIPE];
  int lookups [NPIPE];
  int encaps [NPIPE];
  int drops [NPIPE];
  int punts [NPIPE];
  int delivered [NPIPE];
  int matched [NPIPE];
  int skipped [NPIPE];
  int skip_at_match [NPIPE];
  int skip_at_first [NPIPE];
  bit first_watch [NPIPE];
  int punts_sent;
  int upd_drops_expected;
  int max_latency;
  int headers_checked;
  int window_records;
  int window_new;
  int latency_samples;
  longint last_stall [NPIPE];
  int mprev [NPIPE];
  int lookups0_history [64];

  // port timing model of each pipe
  typedef struct {
    logic [LATENCY-2:0] flight;
    int unsigned held;
    bit stall;
    bit ready;
    longint unsigned advances;
  } timing_t;

  timing_t timing [NPIPE];
  bit timing_on [NPIPE];
  bit ready_seen [NPIPE];
  int writes_owed [NPIPE];
  int timing_edges;
  bit enable_was_stable;
  int slots_inferred;
  logic [8:0] timing_trace [TRACE_CYCLES];

  // update ordering
  longint upd_edge [$];
  longint upd_deadline [$];
  bit window_rule;
  longint force_all_from;
  int force_all_count;

  // arbiter expectations
  bit rr_exact;
  int rr_pointer;
  int fifo_known [NPIPE];
  bit record_punt_times;
  longint punt_times [$];

  // locator sweep
  int sweep_first;
  int sweep_last;
  int sweep_hist [NPIPE][8];

  // descriptor sources
  bit tx_on [NPIPE];
  int tx_pool_a [NPIPE];
  int tx_pool_b [NPIPE];
  int tx_b_every [NPIPE];
  int tx_spacing [NPIPE];
  int tx_left [NPIPE];
  int tx_seq [NPIPE];
  int tx_count [NPIPE];
  int cur_tmpl [NPIPE];
  logic [15:0] tag_next [NPIPE];
  longint last_accept [NPIPE];
  int accepted [NPIPE];
  bit desc_acc [NPIPE];
  logic [31:0] tx_rng [NPIPE];

  // sinks
  int hdr_mode [NPIPE];
  int hdr_count [NPIPE];
  logic [31:0] hdr_rng [NPIPE];
  int punt_mode;
  logic [31:0] punt_rng;
  logic [31:0] pt_rng;

  // hold checks
  logic [7:0] hdr_hold;
  logic [2559:0] hdr_prev;
  bit punt_hold;
  logic [63:0] punt_prev;

  // update source
  logic [160:0] upd_q [$];
  bit upd_acc;
  bit upd_tracked;

  // update credits at the ports
  bit credit_on;
  int credit_words;
  int credit_left [NPIPE];
  int credit_lagged [NPIPE][CREDIT_LAG];
  bit slot_seen [NPIPE];
  longint credit_edges;

  // image in use after a core reset
  bit image_watch;
  longint image_from;
  logic [7:0] image_ttl;
  int image_old;
  int image_new;

  // pass-through
  logic [511:0] pt_cap1;
  logic [511:0] pt_cap2;
  longint pt_checked;

  // window measurement
  bit window_open;
  longint window_start;
  int window_accepts [NPIPE];

  function automatic logic [31:0] xorshift(logic [31:0] x);
    logic [31:0] y;
    y = x;
    y = y ^ (y << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("mismatch at cycle %0d (time %0t): %s", cycle, $time, message);
  endfunction

  // header construction
  function automatic logic [15:0] ipv4_checksum(logic [159:0] header);
    logic [31:0] sum;
    sum = 0;
    for (int i = 0; i < 10; i++)
      sum = sum + header[16*i +: 16];
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    return ~sum[15:0];
  endfunction

  function automatic logic [319:0] build_header(logic [319:0] base, logic [15:0] tag, cfg_t cfg,
                                                logic [23:0] nonce_value);
    logic [319:0] h;
    h = base;
    h[H_TAG_HI:H_TAG_LO] = tag;
    if (h[H_ACTION_HI:H_ACTION_LO] == ACT_ENCAP) begin
      h[223:216] = cfg.ttl;
      h[111:96] = cfg.dport;
      h[55:32] = nonce_value;
      h[207:192] = 16'h0;
      h[207:192] = ipv4_checksum(h[H_IPV4_HI:H_IPV4_LO]);
    end
    return h;
  endfunction

  function automatic logic [23:0] nonce_seed(int pipe);
    return {pipe[2:0], NONCE_SEED_LOW};
  endfunction

  function automatic logic [23:0] nonce_step(logic [23:0] s);
    return {s[22:0], s[23] ^ s[22] ^ s[21] ^ s[16]};
  endfunction

  function automatic int pool_start(int pool);
    return int'(pool_index[pool][31:16]);
  endfunction

  function automatic int pool_size(int pool);
    return int'(pool_index[pool][15:0]);
  endfunction

  // port timing, the rules of model/pipe_timing.py
  function automatic void timing_reset(inout timing_t state);
    state.flight = '0;
    state.held = 0;
    state.stall = 0;
    state.ready = 0;
    state.advances = 0;
  endfunction

  function automatic void timing_step(inout timing_t state, input bit valid_in, input bit ready_in, input bit enable,
                                      output bit accepted, output bit transferred, output bit advanced);
    bit arriving;
    bit next_stall;
    accepted = valid_in && state.ready;
    transferred = state.held != 0 && ready_in;
    advanced = !state.stall;
    arriving = advanced && state.flight[LATENCY-2];
    if (advanced) begin
      state.flight = {state.flight[LATENCY-3:0], accepted};
      state.advances++;
    end
    next_stall = state.held + int'(arriving) >= HELD_MAX;
    state.held = state.held - int'(transferred) + int'(arriving);
    state.stall = next_stall;
    state.ready = enable && !next_stall;
  endfunction

  // the bench's copy of the rules against the model's golden trace
  function automatic void check_timing_trace();
    timing_t state;
    bit accepted;
    bit transferred;
    bit advanced;
    logic [8:0] row;
    timing_reset(state);
    state.ready = 1;
    for (int i = 0; i < TRACE_CYCLES; i++) begin
      row = timing_trace[i];
      if ({state.stall, state.held != 0, state.ready} != row[5:3]) begin
        fail($sformatf("timing trace cycle %0d: bench model gives %03b, the model %03b", i,
                       {state.stall, state.held != 0, state.ready}, row[5:3]));
        return;
      end
      timing_step(state, row[0], row[1], row[2], accepted, transferred, advanced);
      if ({advanced, transferred, accepted} != row[8:6]) begin
        fail($sformatf("timing trace cycle %0d: bench model edge %03b, the model %03b", i,
                       {advanced, transferred, accepted}, row[8:6]));
        return;
      end
    end
  endfunction

  // a word that may write a table costs every pipe one write slot
  function automatic bit may_write(logic [159:0] word);
    return word[159:156] < 4'd4 || (word[159] && word[147]);
  endfunction

  // desc_ready and hdr_valid of each pipe against the model. The model starts
  // when a pipe holds no lookup and has raised desc_ready since the last core
  // reset, and stops at a core reset. A low desc_ready that the model does not
  // explain must be the write slot of a word that the top has accepted.
  function automatic void timing_edge();
    bit up;
    bit accepted;
    bit transferred;
    bit advanced;
    bit enable;

    up = core_judged && !core_effect && core_low == 0;
    for (int k = 0; k < NPIPE; k++) begin
      slot_seen[k] = 0;
      if (!up) begin
        timing_on[k] = 0;
        ready_seen[k] = 0;
        writes_owed[k] = 0;
        continue;
      end
      if (upd_acc && may_write(upd_data))
        writes_owed[k]++;
      enable = enable_stable ? enable_cfg[k] : 1'b1;

      if (timing_on[k]) begin
        timing_edges++;
        if (!enable_stable || !enable_was_stable) begin
          timing[k].ready = desc_ready[k];
        end else if (desc_ready[k] !== timing[k].ready) begin
          if (desc_ready[k] === 1'b0 && writes_owed[k] > 0) begin
            writes_owed[k]--;
            slots_inferred++;
            slot_seen[k] = 1;
            timing[k].ready = 0;
          end else begin
            fail($sformatf("pipe %0d: desc_ready %b, the timing model gives %0b (stall %0b, %0d records held, %0d writes owed)",
                           k, desc_ready[k], timing[k].ready, timing[k].stall, timing[k].held, writes_owed[k]));
            timing_on[k] = 0;
          end
        end
        if (timing_on[k] && hdr_valid[k] !== (timing[k].held != 0)) begin
          fail($sformatf("pipe %0d: hdr_valid %b, the timing model gives %0b (stall %0b, %0d records held)", k,
                         hdr_valid[k], timing[k].held != 0, timing[k].stall, timing[k].held));
          timing_on[k] = 0;
        end
        if (timing_on[k])
          timing_step(timing[k], desc_valid[k], hdr_ready[k], enable, accepted, transferred, advanced);
      end

      if (desc_ready[k] === 1'b1)
        ready_seen[k] = 1;
      if (!timing_on[k] && ready_seen[k] && expect_q[k].size() == 0 && !desc_acc[k]) begin
        timing_reset(timing[k]);
        timing[k].ready = enable;
        timing_on[k] = 1;
      end
    end
    enable_was_stable = enable_stable;
  endfunction

  // each word taken uses one of every pipe's four credits, and its write slot
  // on a pipe returns it. upd_ready must be low while a pipe has none left and
  // high once the slots seen CREDIT_LAG edges earlier leave room in every pipe.
  // The lag allows for the credit pulse, its trunk registers and the counter,
  // for which the specification gives no cycle count.
  function automatic void credit_edge();
    bit room;
    int slot;
    if (!credit_on)
      return;
    if (core_low != 0 || core_effect) begin
      fail("core reset during the credit check");
      credit_on = 0;
      return;
    end
    slot = int'(credit_edges % CREDIT_LAG);

    room = 1;
    for (int k = 0; k < NPIPE; k++) begin
      if (upd_ready === 1'b1 && credit_words - credit_left[k] >= UPD_FIFO_DEPTH)
        fail($sformatf("upd_ready high while pipe %0d holds %0d words that have not left its FIFO", k,
                       credit_words - credit_left[k]));
      if (credit_words - credit_lagged[k][slot] >= UPD_FIFO_DEPTH)
        room = 0;
    end
    if (credit_edges >= CREDIT_LAG && room && upd_ready !== 1'b1)
      fail($sformatf("upd_ready %b with room in every pipe for %0d edges (%0d words taken)", upd_ready, CREDIT_LAG,
                     credit_words));

    if (upd_acc) begin
      if (upd_data[159:156] > 4'd3)
        fail("an update word other than an instance, map-cache, locator-set or RLOC row taken during the credit check");
      credit_words++;
    end
    for (int k = 0; k < NPIPE; k++) begin
      if (slot_seen[k])
        credit_left[k]++;
      if (credit_words - credit_left[k] > UPD_FIFO_DEPTH)
        fail($sformatf("pipe %0d: %0d words sent and not yet applied, %0d credits", k, credit_words - credit_left[k],
                       UPD_FIFO_DEPTH));
      credit_lagged[k][slot] = credit_left[k];
    end
    credit_edges++;
  endfunction

  function automatic void credit_start();
    credit_words = 0;
    credit_edges = 0;
    for (int k = 0; k < NPIPE; k++) begin
      credit_left[k] = 0;
      for (int i = 0; i < CREDIT_LAG; i++)
        credit_lagged[k][i] = 0;
    end
    credit_on = 1;
  endfunction

  // punt matching: delivered records must be a subsequence of the records
  // made, in order; the records passed over were dropped
  function automatic void punt_resolve(int p);
    while (pend_q[p].size() > 0 && made_q[p].size() > 0) begin
      if (pend_q[p][0] == made_q[p][0]) begin
        void'(pend_q[p].pop_front());
        void'(made_q[p].pop_front());
        matched[p]++;
        skip_at_match[p] = skipped[p];
        if (first_watch[p]) begin
          skip_at_first[p] = skipped[p];
          first_watch[p] = 0;
        end
      end else begin
        void'(made_q[p].pop_front());
        skipped[p]++;
      end
    end
    if (pend_q[p].size() > 64)
      fail($sformatf("pipe %0d: %0d punt records delivered with no matching lookup", p, pend_q[p].size()));
  endfunction

  function automatic int visible_low(longint accept);
    int n;
    n = 0;
    if (window_rule)
      foreach (upd_deadline[i])
        if (upd_deadline[i] <= accept)
          n++;
    if (force_all_from >= 0 && accept >= force_all_from)
      n = force_all_count;
    return n;
  endfunction

  function automatic int visible_high(longint accept);
    int n;
    n = 0;
    foreach (upd_edge[i])
      if (upd_edge[i] < accept)
        n++;
    return n;
  endfunction

  // a descriptor held through a reset that ends before the tables are
  // loaded: only its tag and the records that follow from its action are
  // checked
  function automatic void check_wild(int k, expect_t e, logic [319:0] got);
    logic [159:0] desc;
    desc = template_mem[e.tmpl];
    if (got[H_TAG_HI:H_TAG_LO] != e.tag)
      fail($sformatf("pipe %0d: header tag %h, %h expected", k, got[H_TAG_HI:H_TAG_LO], e.tag));
    follow_action(k, e, got);
  endfunction

  // tallies, nonce and punt expectation from the action of a record
  // received, so that one wrong record does not make every later one differ
  function automatic void follow_action(int k, expect_t e, logic [319:0] got);
    logic [159:0] desc;
    desc = template_mem[e.tmpl];
    lookups[k]++;
    headers_checked++;
    case (got[H_ACTION_HI:H_ACTION_LO])
      ACT_ENCAP: begin
        encaps[k]++;
        if (got[55:32] != nonce[k])
          fail($sformatf("pipe %0d: nonce %h, %h expected", k, got[55:32], nonce[k]));
        nonce[k] = nonce_step(nonce[k]);
      end
      ACT_DROP: drops[k]++;
      ACT_PUNT: begin
        punts[k]++;
        made_q[k].push_back({got[289:288], 3'(k), 3'b000, desc[D_IID_HI:D_IID_LO], desc[D_DIP_HI:D_DIP_LO]});
        punt_resolve(k);
      end
      default: fail($sformatf("pipe %0d: header action 3", k));
    endcase
  endfunction

  function automatic void check_header(int k, logic [319:0] got);
    expect_t e;
    int low;
    int high;
    int first;
    int count;
    int from;
    int upto;
    int m;
    int chosen;
    bit found;
    bit used_new;
    logic [319:0] want;
    logic [319:0] shown;
    logic [63:0] punt_want;
    int latency;

    if (expect_q[k].size() == 0) begin
      fail($sformatf("pipe %0d: header record with no descriptor outstanding (tag %h)", k, got[H_TAG_HI:H_TAG_LO]));
      return;
    end
    e = expect_q[k].pop_front();
    if (e.wild) begin
      check_wild(k, e, got);
      return;
    end
    low = visible_low(e.accept);
    high = visible_high(e.accept);
    if (low < mprev[k])
      low = mprev[k];
    first = int'(template_index[e.tmpl][23:8]);
    count = int'(template_index[e.tmpl][7:0]);
    found = 0;
    used_new = 0;
    chosen = low;
    shown = 0;
    punt_want = 0;
    for (int v = 0; v < count && !found; v++) begin
      from = int'(variant_mem[first + v][391:384]);
      upto = (v + 1 < count) ? int'(variant_mem[first + v + 1][391:384]) - 1 : 255;
      m = (from > low) ? from : low;
      if (m > upto || m > high)
        continue;
      if (!e.strict && !cfg_new_seen[k]) begin
        want = build_header(variant_mem[first + v][319:0], e.tag, cfg_old, nonce[k]);
        if (want == got) begin
          found = 1;
          chosen = m;
          punt_want = variant_mem[first + v][383:320];
        end
      end
      if (!found) begin
        want = build_header(variant_mem[first + v][319:0], e.tag, cfg_cur, nonce[k]);
        if (shown == 0)
          shown = want;
        if (want == got) begin
          found = 1;
          chosen = m;
          used_new = (cfg_old != cfg_cur);
          punt_want = variant_mem[first + v][383:320];
        end
      end
    end
    if (!found) begin
      fail($sformatf("pipe %0d tag %h template %0d (updates seen %0d..%0d): header\n  got  %h\n  want %h",
                     k, e.tag, e.tmpl, low, high, got, shown));
      follow_action(k, e, got);
      return;
    end
    if (visible_low(e.accept) < high) begin
      window_records++;
      if (chosen == high)
        window_new++;
    end
    mprev[k] = chosen;
    headers_checked++;
    if (image_watch && e.accept > image_from && got[H_ACTION_HI:H_ACTION_LO] == ACT_ENCAP) begin
      if (got[223:216] == image_ttl)
        image_new++;
      else
        image_old++;
    end
    if (used_new && !e.strict)
      cfg_new_seen[k] = 1;

    lookups[k]++;
    case (got[H_ACTION_HI:H_ACTION_LO])
      ACT_ENCAP: begin
        encaps[k]++;
        if (!first_nonce_seen[k]) begin
          first_nonce_seen[k] = 1;
          first_nonce[k] = got[55:32];
        end
        nonce[k] = nonce_step(nonce[k]);
      end
      ACT_DROP: drops[k]++;
      default: begin
        punts[k]++;
        made_q[k].push_back(punt_want | (64'(k) << P_PIPE_LO));
        punt_resolve(k);
      end
    endcase

    if (int'(e.tmpl) >= sweep_first && int'(e.tmpl) <= sweep_last)
      for (int i = 0; i < 8; i++)
        if (got[H_ACTION_HI:H_ACTION_LO] == ACT_ENCAP && got[135:128] == 8'(sweep_base + i))
          sweep_hist[k][i]++;

    if (e.clean && e.accept > last_stall[k]) begin
      latency = int'(cycle - e.accept);
      latency_samples++;
      if (latency > max_latency)
        max_latency = latency;
      if (latency != LATENCY)
        fail($sformatf("pipe %0d tag %h: latency %0d cycles without contention, %0d stated", k, e.tag, latency, LATENCY));
    end
  endfunction

  function automatic void core_reset_release();
    for (int k = 0; k < NPIPE; k++) begin
      expect_q[k].delete();
      made_q[k].delete();
      pend_q[k].delete();
      nonce[k] = nonce_seed(k);
      first_nonce_seen[k] = 0;
      lookups[k] = 0;
      encaps[k] = 0;
      drops[k] = 0;
      punts[k] = 0;
      delivered[k] = 0;
      matched[k] = 0;
      skipped[k] = 0;
      skip_at_match[k] = 0;
      skip_at_first[k] = 0;
      first_watch[k] = 0;
      mprev[k] = 0;
      fifo_known[k] = 0;
      clean[k] = 0;
      cfg_new_seen[k] = 0;
    end
    punts_sent = 0;
    upd_drops_expected = 0;
    rr_pointer = 0;
    upd_edge.delete();
    upd_deadline.delete();
    core_release_cycle = cycle;
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    apb_clk = 1'b0;
    #3.3;
    forever begin
      #5.0;
      apb_clk = ~apb_clk;
    end
  end

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL watchdog at %0t ns, test %s", $time, test);
    $finish;
  end

  // state at time zero; gate-level runs start from random values
  initial begin
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    desc_valid = '0;
    desc_data = '0;
    hdr_ready = '0;
    upd_valid = 1'b0;
    upd_data = '0;
    punt_ready = 1'b0;
    pt_in = '0;
    apb_addr = '0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    errors = 0;
    cycle = 0;
    core_low = 0;
    apb_low = 0;
    core_judged = 0;
    core_effect = 0;
    apb_effect = 0;
    core_release_cycle = 0;
    cfg_cur = '{dport: DPORT_DEFAULT, ttl: TTL_DEFAULT};
    cfg_old = cfg_cur;
    cfg_transition = 0;
    cfg_end_on_write = 0;
    enable_cfg = 9'h1FF;
    enable_stable = 1;
    ready_always = 0;
    punt_quiet = 0;
    accept_wild = 0;
    punts_sent = 0;
    upd_drops_expected = 0;
    max_latency = 0;
    headers_checked = 0;
    window_records = 0;
    window_new = 0;
    latency_samples = 0;
    window_rule = 0;
    force_all_from = -1;
    force_all_count = 0;
    rr_exact = 0;
    rr_pointer = 0;
    record_punt_times = 0;
    sweep_first = -1;
    sweep_last = -2;
    punt_mode = 0;
    punt_rng = 32'h1234567;
    pt_rng = 32'h9E3779B9;
    hdr_hold = '0;
    hdr_prev = '0;
    punt_hold = 0;
    punt_prev = '0;
    upd_acc = 0;
    upd_tracked = 0;
    pt_cap1 = '0;
    pt_cap2 = '0;
    pt_checked = 0;
    window_open = 0;
    window_start = 0;
    timing_edges = 0;
    enable_was_stable = 1;
    credit_on = 0;
    credit_words = 0;
    credit_edges = 0;
    image_watch = 0;
    image_from = 0;
    image_ttl = '0;
    image_old = 0;
    image_new = 0;
    slots_inferred = 0;
    for (int i = 0; i < 64; i++)
      lookups0_history[i] = 0;
    for (int k = 0; k < NPIPE; k++) begin
      cfg_new_seen[k] = 0;
      clean[k] = 0;
      nonce[k] = nonce_seed(k);
      first_nonce[k] = '0;
      first_nonce_seen[k] = 0;
      lookups[k] = 0;
      encaps[k] = 0;
      drops[k] = 0;
      punts[k] = 0;
      delivered[k] = 0;
      matched[k] = 0;
      skipped[k] = 0;
      skip_at_match[k] = 0;
      skip_at_first[k] = 0;
      first_watch[k] = 0;
      last_stall[k] = 0;
      mprev[k] = 0;
      fifo_known[k] = 0;
      tx_on[k] = 0;
      tx_pool_a[k] = POOL_MIX;
      tx_pool_b[k] = POOL_MISS;
      tx_b_every[k] = 0;
      tx_spacing[k] = 1;
      tx_left[k] = 0;
      tx_seq[k] = 0;
      tx_count[k] = 0;
      cur_tmpl[k] = 0;
      tag_next[k] = 16'(k * 4096);
      last_accept[k] = 0;
      accepted[k] = 0;
      desc_acc[k] = 0;
      tx_rng[k] = 32'hA5A5_0001 + 32'(k * 7919);
      hdr_mode[k] = 0;
      hdr_count[k] = 0;
      hdr_rng[k] = 32'h0BAD_0001 + 32'(k * 104729);
      window_accepts[k] = 0;
      timing_reset(timing[k]);
      timing_on[k] = 0;
      ready_seen[k] = 0;
      writes_owed[k] = 0;
      slot_seen[k] = 0;
      credit_left[k] = 0;
      for (int i = 0; i < 8; i++)
        sweep_hist[k][i] = 0;
    end
  end

  // edge: reset tracking and every check
  always @(posedge clk) begin
    cycle = cycle + 1;

    if (cycle >= 3) begin
      if (pt_out !== pt_cap2)
        fail($sformatf("pt_out differs from pt_in two cycles earlier"));
      pt_checked++;
    end
    pt_cap2 = pt_cap1;
    pt_cap1 = pt_in;

    if (rst_n !== 1'b1) begin
      core_low++;
      if (core_low > 3) begin
        core_judged = 1;
        core_effect = 1;
      end
    end else begin
      if (core_low > 0 && core_judged)
        core_reset_release();
      core_low = 0;
      core_effect = 0;
    end

    for (int k = 0; k < NPIPE; k++)
      desc_acc[k] = 0;
    upd_acc = 0;

    if (core_effect) begin
      if (desc_ready !== 8'h00)
        fail($sformatf("desc_ready %h at the edge %0d cycles into a core reset", desc_ready, core_low));
      if (upd_ready !== 1'b0)
        fail("upd_ready high during core reset");
      if (hdr_valid !== 8'h00)
        fail($sformatf("hdr_valid %h at the edge %0d cycles into a core reset", hdr_valid, core_low));
      if (punt_valid !== 1'b0)
        fail("punt_valid high during core reset");
      hdr_hold = '0;
      punt_hold = 0;
    end else if (core_judged) begin
      // descriptors
      for (int k = 0; k < NPIPE; k++) begin
        if (desc_valid[k] && desc_ready[k] === 1'b1) begin
          expect_t e;
          e.tmpl = 16'(cur_tmpl[k]);
          e.tag = desc_data[160*k +: 16];
          e.accept = cycle;
          e.strict = !cfg_transition;
          e.clean = clean[k];
          e.wild = accept_wild;
          expect_q[k].push_back(e);
          desc_acc[k] = 1;
          last_accept[k] = cycle;
          accepted[k]++;
          if (window_open)
            window_accepts[k]++;
        end
        if (enable_stable && !enable_cfg[k] && desc_ready[k] !== 1'b0)
          fail($sformatf("pipe %0d disabled but desc_ready is %b", k, desc_ready[k]));
        if (ready_always && core_low == 0 && enable_cfg[k] && desc_ready[k] !== 1'b1)
          fail($sformatf("pipe %0d: desc_ready dropped while traffic must continue", k));
      end

      // headers
      for (int k = 0; k < NPIPE; k++) begin
        if (hdr_hold[k] && core_low == 0) begin
          if (hdr_valid[k] !== 1'b1)
            fail($sformatf("pipe %0d: hdr_valid dropped before the transfer", k));
          else if (hdr_data[320*k +: 320] !== hdr_prev[320*k +: 320])
            fail($sformatf("pipe %0d: hdr_data changed before the transfer", k));
        end
        if (hdr_ready[k] !== 1'b1)
          last_stall[k] = cycle;
        if (hdr_valid[k] === 1'b1 && hdr_ready[k])
          check_header(k, hdr_data[320*k +: 320]);
        else if (hdr_valid[k] !== 1'b0 && hdr_valid[k] !== 1'b1)
          fail($sformatf("pipe %0d: hdr_valid unknown", k));
        hdr_hold[k] = (hdr_valid[k] === 1'b1) && !hdr_ready[k];
        if (hdr_ready[k] !== 1'b1)
          clean[k] = 0;
        else if (expect_q[k].size() == 0)
          clean[k] = 1;
      end
      hdr_prev = hdr_data;

      // punt records
      if (punt_hold && core_low == 0) begin
        if (punt_valid !== 1'b1)
          fail("punt_valid dropped before the transfer");
        else if (punt_data !== punt_prev)
          fail("punt_data changed before the transfer");
      end
      if (punt_quiet && punt_valid === 1'b1)
        fail("punt record sent while the punt enable is clear");
      if (punt_valid === 1'b1 && punt_ready) begin
        int p;
        p = int'(punt_data[P_PIPE_HI:P_PIPE_LO]);
        delivered[p]++;
        punts_sent++;
        if (rr_exact) begin
          int want;
          want = -1;
          for (int i = 0; i < NPIPE && want < 0; i++)
            if (fifo_known[(rr_pointer + i) % NPIPE] > 0)
              want = (rr_pointer + i) % NPIPE;
          if (want != p)
            fail($sformatf("round robin: record of pipe %0d, pipe %0d expected (pointer %0d)", p, want, rr_pointer));
          if (fifo_known[p] > 0)
            fifo_known[p]--;
        end
        rr_pointer = (p + 1) % NPIPE;
        if (record_punt_times)
          punt_times.push_back(cycle);
        pend_q[p].push_back(punt_data);
        punt_resolve(p);
      end else if (punt_valid !== 1'b0 && punt_valid !== 1'b1) begin
        fail("punt_valid unknown");
      end
      punt_hold = (punt_valid === 1'b1) && !punt_ready;
      punt_prev = punt_data;

      // update words
      if (upd_valid && upd_ready === 1'b1) begin
        upd_acc = 1;
        if (upd_tracked) begin
          longint start;
          start = cycle;
          if (upd_deadline.size() > 0 && upd_deadline[$] > start)
            start = upd_deadline[$];
          upd_edge.push_back(cycle);
          upd_deadline.push_back(start + 64);
        end
      end
    end

    lookups0_history[cycle % 64] = lookups[0];
    timing_edge();
    credit_edge();
  end

  always @(posedge apb_clk) begin
    if (apb_rst_n !== 1'b1) begin
      apb_low++;
      if (apb_low > 3)
        apb_effect = 1;
    end else begin
      apb_low = 0;
      apb_effect = 0;
    end
    if (apb_effect && apb_ready !== 1'b0)
      fail("apb_ready high during APB reset");
  end

  // drive inputs at the falling edge
  always @(negedge clk) begin
    pt_rng = xorshift(pt_rng);
    for (int i = 0; i < 16; i++) begin
      pt_rng = xorshift(pt_rng);
      pt_in[32*i +: 32] = pt_rng;
    end

    for (int k = 0; k < NPIPE; k++) begin
      if (!desc_valid[k] || desc_acc[k]) begin
        if (desc_acc[k] && tx_left[k] > 0)
          tx_left[k]--;
        if (tx_on[k] && tx_left[k] != 0 && cycle + 1 >= last_accept[k] + longint'(tx_spacing[k])) begin
          int pool;
          int index;
          tx_rng[k] = xorshift(tx_rng[k]);
          if (tx_b_every[k] > 0 && (tx_count[k] % tx_b_every[k]) == tx_b_every[k] - 1) begin
            pool = tx_pool_b[k];
            index = tx_seq[k] % pool_size(pool);
            tx_seq[k]++;
          end else begin
            pool = tx_pool_a[k];
            index = int'(tx_rng[k] % 32'(pool_size(pool)));
          end
          tx_count[k]++;
          cur_tmpl[k] = int'(pool_mem[pool_start(pool) + index]);
          desc_data[160*k +: 160] = template_mem[cur_tmpl[k]] | 160'(tag_next[k]);
          tag_next[k] = tag_next[k] + 1;
          desc_valid[k] = 1'b1;
        end else begin
          desc_valid[k] = 1'b0;
        end
      end

      case (hdr_mode[k])
        0: hdr_ready[k] = 1'b1;
        1: begin
          hdr_rng[k] = xorshift(hdr_rng[k]);
          hdr_ready[k] = hdr_rng[k][7:0] < 8'd150;
        end
        2: begin
          if (hdr_count[k] > 0) begin
            hdr_count[k]--;
          end else begin
            hdr_rng[k] = xorshift(hdr_rng[k]);
            if (hdr_ready[k]) begin
              hdr_ready[k] = 1'b0;
              hdr_count[k] = 50 + int'(hdr_rng[k] % 150);
            end else begin
              hdr_ready[k] = 1'b1;
              hdr_count[k] = 20 + int'(hdr_rng[k] % 80);
            end
          end
        end
        default: hdr_ready[k] = 1'b0;
      endcase
    end

    if (!upd_valid || upd_acc) begin
      if (upd_q.size() > 0) begin
        logic [160:0] item;
        item = upd_q.pop_front();
        upd_data = item[159:0];
        upd_tracked = item[160];
        upd_valid = 1'b1;
      end else begin
        upd_valid = 1'b0;
      end
    end

    case (punt_mode)
      0: punt_ready = 1'b1;
      1: begin
        punt_rng = xorshift(punt_rng);
        punt_ready = punt_rng[3:0] < 4'd7;
      end
      default: punt_ready = 1'b0;
    endcase
  end

  // clock waits
  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_core_up(logic [7:0] mask);
    int n;
    n = 0;
    while (!(desc_ready === mask && upd_ready === 1'b1)) begin
      @(posedge clk);
      n++;
      if (n > 4000) begin
        fail($sformatf("core did not come up: desc_ready %h upd_ready %b", desc_ready, upd_ready));
        return;
      end
    end
  endtask

  // apb
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr);
    int n;
    @(negedge apb_clk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = wdata;
    @(negedge apb_clk);
    apb_enable = 1'b1;
    n = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_ready === 1'b1)
        break;
      n++;
      if (n > 2000) begin
        fail($sformatf("APB access to %h never completed", addr));
        break;
      end
    end
    rdata = apb_rdata;
    slverr = apb_slverr;
    if (write && cfg_end_on_write && slverr === 1'b0)
      cfg_end();
    @(negedge apb_clk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata, output logic slverr);
    apb_access(0, addr, 32'h0, rdata, slverr);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] want, input logic want_err);
    logic [31:0] rdata;
    logic slverr;
    apb_access(0, addr, 32'h0, rdata, slverr);
    if (slverr !== want_err)
      fail($sformatf("APB read %h: slverr %b, %b expected", addr, slverr, want_err));
    else if (rdata !== want && !(want_err && rdata === 32'h0 && want === 32'h0))
      fail($sformatf("APB read %h: %h, %h expected", addr, rdata, want));
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] data, input logic want_err);
    logic [31:0] rdata;
    logic slverr;
    apb_access(1, addr, data, rdata, slverr);
    if (slverr !== want_err)
      fail($sformatf("APB write %h: slverr %b, %b expected", addr, slverr, want_err));
  endtask

  // configuration writes open a window in which lookups in flight may
  // carry either the old or the new header fields, never a mix
  function automatic void cfg_begin(cfg_t next);
    cfg_old = cfg_cur;
    cfg_cur = next;
    cfg_transition = 1;
    for (int k = 0; k < NPIPE; k++) begin
      cfg_new_seen[k] = 0;
      foreach (expect_q[k][i])
        expect_q[k][i].strict = 0;
    end
  endfunction

  function automatic void cfg_end();
    cfg_transition = 0;
  endfunction

  // lookups accepted after the edge at which the write completes must see it
  task automatic write_config(logic [11:0] addr, logic [31:0] data, cfg_t next);
    cfg_begin(next);
    cfg_end_on_write = 1;
    expect_write(addr, data, 0);
    cfg_end_on_write = 0;
    if (cfg_transition)
      fail($sformatf("write of %h did not end its image transition", addr));
    cfg_end();
  endtask

  task automatic write_header_fields(logic [15:0] dport, logic [7:0] ttl);
    write_config(A_UDP_DPORT, 32'(dport), '{dport: dport, ttl: cfg_cur.ttl});
    write_config(A_OUTER_TTL, 32'(ttl), '{dport: dport, ttl: ttl});
  endtask

  task automatic write_enable(logic [8:0] value);
    enable_stable = 0;
    punt_quiet = 0;
    expect_write(A_ENABLE, 32'(value), 0);
    enable_cfg = value;
    cycles(3);
    enable_stable = 1;
    punt_quiet = !value[8] && punt_mode == 0;
  endtask

  // traffic
  task automatic start_traffic(int k, int pool_a, int pool_b, int b_every, int spacing, int count);
    tx_pool_a[k] = pool_a;
    tx_pool_b[k] = pool_b;
    tx_b_every[k] = b_every;
    tx_spacing[k] = spacing;
    tx_left[k] = count;
    tx_on[k] = 1;
  endtask

  task automatic stop_traffic();
    int n;
    for (int k = 0; k < NPIPE; k++)
      tx_on[k] = 0;
    n = 0;
    while (desc_valid !== 8'h00 && n < 5000) begin
      @(posedge clk);
      n++;
    end
    for (int k = 0; k < NPIPE; k++)
      tx_left[k] = 0;
    if (desc_valid !== 8'h00)
      fail($sformatf("descriptors %h never accepted", desc_valid));
  endtask

  task automatic wait_sent(int k);
    int n;
    n = 0;
    while ((tx_left[k] != 0 || desc_valid[k]) && n < 20000) begin
      @(posedge clk);
      n++;
    end
    if (tx_left[k] != 0 || desc_valid[k])
      fail($sformatf("pipe %0d: descriptors not accepted", k));
    tx_on[k] = 0;
  endtask

  task automatic drain_headers();
    int n;
    bit busy;
    n = 0;
    do begin
      busy = 0;
      for (int k = 0; k < NPIPE; k++)
        if (expect_q[k].size() > 0)
          busy = 1;
      if (busy)
        @(posedge clk);
      n++;
    end while (busy && n < 20000);
    if (busy)
      fail("header records missing");
  endtask

  task automatic drain_punts(int quiet);
    int n;
    int idle;
    n = 0;
    idle = 0;
    while (idle < quiet && n < 20000) begin
      @(posedge clk);
      idle = (punt_valid === 1'b1) ? 0 : idle + 1;
      n++;
    end
  endtask

  task automatic push_word(logic [159:0] word, bit tracked);
    upd_q.push_back({tracked, word});
  endtask

  task automatic wait_words();
    int n;
    n = 0;
    while ((upd_q.size() > 0 || upd_valid) && n < 20000) begin
      @(posedge clk);
      n++;
    end
    if (upd_q.size() > 0 || upd_valid)
      fail("update words not accepted");
  endtask

  task automatic load_tables();
    for (int i = 0; i < n_load; i++)
      push_word(load_mem[i], 0);
    wait_words();
    cycles(300);
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #61.3;
    apb_rst_n = 1'b1;
    #7.1;
    rst_n = 1'b1;
    wait_core_up(8'hFF);
  endtask

  task automatic core_reset_pulse(real width);
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
  endtask

  // counters, compared exactly once the traffic has drained
  task automatic check_counters(bit all_pipes);
    int total;
    total = 0;
    for (int k = 0; k < NPIPE; k++) begin
      if (pend_q[k].size() > 0)
        fail($sformatf("pipe %0d: %0d punt records at the CPU port match no lookup in order", k, pend_q[k].size()));
      total += delivered[k];
    end
    if (total != punts_sent)
      fail("bench punt tally inconsistent");
    for (int k = 0; k < NPIPE; k++) begin
      if (!all_pipes && k != 0 && k != NPIPE - 1)
        continue;
      expect_read(12'h100 + 12'(32 * k), 32'(lookups[k]), 0);
      expect_read(12'h104 + 12'(32 * k), 32'(encaps[k]), 0);
      expect_read(12'h108 + 12'(32 * k), 32'(drops[k]), 0);
      expect_read(12'h10C + 12'(32 * k), 32'(punts[k]), 0);
      expect_read(12'h110 + 12'(32 * k), 32'(punts[k] - delivered[k]), 0);
      expect_read(12'h114 + 12'(32 * k), 32'(upd_drops_expected), 0);
      expect_read(12'h118 + 12'(32 * k), 32'h0, 0);
    end
    expect_read(A_PUNTS_SENT, 32'(punts_sent), 0);
  endtask

  task automatic check_first_nonces();
    for (int k = 0; k < NPIPE; k++) begin
      if (!first_nonce_seen[k]) begin
        fail($sformatf("pipe %0d sent no encapsulated record", k));
        continue;
      end
      for (int j = 0; j < k; j++)
        if (first_nonce_seen[j] && first_nonce[j] == first_nonce[k])
          fail($sformatf("pipes %0d and %0d start with the same nonce %h", j, k, first_nonce[k]));
    end
  endtask

  task automatic read_all_defaults();
    for (int i = 0; i < n_regs; i++) begin
      logic [3:0] access;
      logic [11:0] addr;
      logic [31:0] reset_value;
      access = register_mem[i][79:76];
      addr = register_mem[i][75:64];
      reset_value = register_mem[i][63:32];
      if (access == 4'd2)
        reset_value = 0;
      expect_read(addr, reset_value, 0);
    end
  endtask

  task automatic read_config_defaults();
    for (int i = 0; i < n_regs; i++)
      if (register_mem[i][79:76] == 4'd1)
        expect_read(register_mem[i][75:64], register_mem[i][63:32], 0);
  endtask

  // runs
  task automatic run_workload();
    longint window_end;
    real rate;
    real slowest;
    power_on();
    load_tables();

    sweep_first = int'(pool_mem[pool_start(POOL_SWEEP)]);
    sweep_last = int'(pool_mem[pool_start(POOL_SWEEP) + pool_size(POOL_SWEEP) - 1]);
    for (int k = 0; k < NPIPE; k++)
      start_traffic(k, POOL_SWEEP, POOL_SWEEP, 1, 1, pool_size(POOL_SWEEP));
    for (int k = 0; k < NPIPE; k++)
      wait_sent(k);
    drain_headers();
    for (int k = 0; k < NPIPE; k++)
      for (int i = 0; i < 8; i++)
        if (sweep_hist[k][i] != 8)
          fail($sformatf("pipe %0d: locator %0d of the eight equal locators chosen %0d times in 64, 8 expected",
                         k, i, sweep_hist[k][i]));

    for (int k = 0; k < NPIPE; k++)
      start_traffic(k, POOL_MIX, POOL_MISS, 0, 1, -1);
    cycles(60);
    window_start = cycle;
    window_open = 1;
    cycles(2400);
    window_open = 0;
    window_end = cycle;
    stop_traffic();

    // uneven tail, so that no two pipes end with the same counts
    for (int k = 0; k < NPIPE; k++)
      start_traffic(k, POOL_ENCAP, POOL_MISS, 3, 1, 3 * k + 1);
    for (int k = 0; k < NPIPE; k++)
      wait_sent(k);
    drain_headers();
    drain_punts(40);

    slowest = 2.0;
    for (int k = 0; k < NPIPE; k++) begin
      rate = real'(window_accepts[k]) / real'(window_end - window_start);
      if (rate < slowest)
        slowest = rate;
    end
    $display("FIGURE lookups_per_cycle %0.4f", slowest);
    if (slowest < 0.999)
      fail($sformatf("slowest pipe made %0.4f lookups per cycle", slowest));
    if (latency_samples == 0)
      fail("no latency measured");
    if (max_latency > LATENCY_LIMIT)
      fail($sformatf("latency %0d above %0d", max_latency, LATENCY_LIMIT));
    check_first_nonces();
    check_counters(1);
  endtask

  task automatic run_apb();
    logic [31:0] rdata;
    logic slverr;
    logic [11:0] unmapped [12];
    logic [11:0] read_only [5];

    power_on();
    read_all_defaults();

    // every RW register
    for (int i = 0; i < n_regs; i++) begin
      logic [11:0] addr;
      logic [31:0] mask;
      if (register_mem[i][79:76] != 4'd1)
        continue;
      addr = register_mem[i][75:64];
      mask = register_mem[i][31:0];
      if (addr == A_ENABLE)
        enable_stable = 0;
      expect_write(addr, 32'hFFFFFFFF, 0);
      expect_read(addr, mask, 0);
      expect_write(addr, 32'hA5C3_5A3C, 0);
      expect_read(addr, 32'hA5C3_5A3C & mask, 0);
      expect_write(addr, 32'h0, 0);
      expect_read(addr, 32'h0, 0);
      expect_write(addr, register_mem[i][63:32], 0);
      if (addr == A_ENABLE) begin
        cycles(3);
        enable_stable = 1;
      end
    end
    read_config_defaults();

    // unmapped and read-only
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h040, 12'h0FC, 12'h11C, 12'h13C, 12'h1FC, 12'h204, 12'h300, 12'h800, 12'hFFC};
    read_only = '{12'h000, 12'h100, 12'h118, 12'h1F0, 12'h200};
    foreach (unmapped[i]) begin
      expect_read(unmapped[i], 32'h0, 1);
      expect_write(unmapped[i], 32'hFFFF_FFFF, 1);
    end
    foreach (read_only[i])
      expect_write(read_only[i], 32'h0000_0003, 1);
    expect_read(A_ID, ID_VALUE, 0);
    read_config_defaults();
    expect_read(12'h100, 32'h0, 0);
    expect_read(A_PUNTS_SENT, 32'h0, 0);
    expect_read(12'h00B, 32'(DPORT_DEFAULT), 0);

    // header fields from the registers
    load_tables();
    cfg_begin('{dport: 16'hBEEF, ttl: 8'h11});
    expect_write(A_UDP_DPORT, 32'hFFFF_BEEF, 0);
    expect_write(12'h00F, 32'h0000_0311, 0);
    cfg_end();
    expect_read(A_OUTER_TTL, 32'h11, 0);
    for (int k = 0; k < NPIPE; k++) begin
      hdr_mode[k] = 1;
      start_traffic(k, POOL_MIX, POOL_MISS, 0, 1, -1);
    end
    punt_mode = 1;
    cycles(200);
    write_header_fields(16'h1234, 8'hFE);
    cycles(200);

    // a disabled pipe holds desc_ready low
    write_enable(9'h1DB);
    cycles(300);
    begin
      int before2;
      int before5;
      before2 = accepted[2];
      before5 = accepted[5];
      write_enable(9'h1FF);
      cycles(100);
      if (accepted[2] == before2 || accepted[5] == before5)
        fail("re-enabled pipes accept no descriptor");
    end

    stop_traffic();
    for (int k = 0; k < NPIPE; k++)
      hdr_mode[k] = 0;
    punt_mode = 0;
    drain_headers();
    drain_punts(40);
    check_counters(1);
    check_first_nonces();
  endtask

  task automatic run_punt();
    int start_delivered [NPIPE];
    int start_matched [NPIPE];
    int start_skip [NPIPE];
    int leftover [NPIPE];
    int fill_count [NPIPE];
    int fill_total;
    logic [31:0] rdata;
    logic slverr;

    fill_count = '{1, 2, 3, 5, 7, 8, 10, 12};
    power_on();
    load_tables();

    // fifo full drops, then the arbiter drains FIFOs of uneven levels
    write_enable(9'h0FF);
    for (int k = 0; k < NPIPE; k++) begin
      tx_seq[k] = 16 * k;
      start_traffic(k, POOL_MISS, POOL_MISS, 1, 1, fill_count[k]);
    end
    for (int k = 0; k < NPIPE; k++)
      wait_sent(k);
    drain_headers();
    cycles(30);
    fill_total = 0;
    for (int k = 0; k < NPIPE; k++) begin
      int kept;
      kept = fill_count[k] > 8 ? 8 : fill_count[k];
      expect_read(12'h118 + 12'(32 * k), 32'(kept), 0);
      expect_read(12'h110 + 12'(32 * k), 32'(fill_count[k] - kept), 0);
      expect_read(12'h10C + 12'(32 * k), 32'(fill_count[k]), 0);
      start_matched[k] = matched[k];
      start_skip[k] = skipped[k];
      fifo_known[k] = kept;
      fill_total += kept;
    end
    expect_read(A_PUNTS_SENT, 32'd0, 0);
    rr_exact = 1;
    punt_mode = 1;
    write_enable(9'h1FF);
    begin
      int n;
      n = 0;
      while (punts_sent < fill_total && n < 5000) begin
        @(posedge clk);
        n++;
      end
    end
    cycles(20);
    rr_exact = 0;
    punt_mode = 0;
    for (int k = 0; k < NPIPE; k++) begin
      int kept;
      kept = fill_count[k] > 8 ? 8 : fill_count[k];
      if (matched[k] - start_matched[k] != kept || skip_at_match[k] != start_skip[k])
        fail($sformatf("pipe %0d: %0d records sent from the FIFO, the first %0d of %0d expected", k,
                       matched[k] - start_matched[k], kept, fill_count[k]));
      if (made_q[k].size() != fill_count[k] - kept)
        fail($sformatf("pipe %0d: %0d records left over, %0d dropped expected", k, made_q[k].size(),
                       fill_count[k] - kept));
    end
    if (punts_sent != fill_total)
      fail($sformatf("%0d punt records sent from the FIFOs, %0d expected", punts_sent, fill_total));

    // per-pipe policers, one pipe at a time
    for (int pass = 0; pass < 2; pass++) begin
    for (int k = 0; k < NPIPE; k++) begin
      logic [15:0] interval;
      logic [15:0] burst;
      interval = punt_plan[8 * pass + k][111:96];
      burst = punt_plan[8 * pass + k][95:80];
      expect_write(12'h020 + 12'(4 * k), {burst, punt_plan[8 * pass + k][112] ? 16'd1 : interval}, 0);
    end
    cycles(300);
    for (int k = 0; k < NPIPE; k++)
      if (punt_plan[8 * pass + k][112])
        expect_write(12'h020 + 12'(4 * k), {punt_plan[8 * pass + k][95:80], punt_plan[8 * pass + k][111:96]}, 0);
    for (int k = 0; k < NPIPE; k++) begin
      logic [127:0] plan;
      int count;
      int spacing;
      int low;
      int high;
      int got;
      plan = punt_plan[8 * pass + k];
      count = int'(plan[79:64]);
      spacing = int'(plan[63:48]);
      low = int'(plan[47:32]);
      high = int'(plan[31:16]);
      start_delivered[k] = delivered[k];
      start_skip[k] = skipped[k];
      leftover[k] = made_q[k].size();
      tx_seq[k] = 64 * pass + 8 * k;
      start_traffic(k, POOL_MISS, POOL_MISS, 1, spacing, count);
      wait_sent(k);
      drain_headers();
      drain_punts(30);
      got = delivered[k] - start_delivered[k];
      if (got < low || got > high)
        fail($sformatf("pipe %0d policer (interval %0d burst %0d): %0d of %0d records passed, %0d to %0d expected",
                       k, plan[111:96], plan[95:80], got, count, low, high));
      if (plan[112] && got > 0 && skip_at_match[k] - start_skip[k] != leftover[k])
        fail($sformatf("pipe %0d: the burst did not pass the first records", k));
    end
    end

    // policers turned on from zero, one pipe at a time
    for (int k = 0; k < NPIPE; k++) begin
      logic [127:0] plan;
      int low;
      int high;
      int got;
      plan = punt_plan[16 + k];
      low = int'(plan[47:32]);
      high = int'(plan[31:16]);
      expect_write(12'h020 + 12'(4 * k), 32'h0, 0);
      expect_write(12'h020 + 12'(4 * k), {plan[95:80], plan[111:96]}, 0);
      cycles(int'(plan[15:0]));
      start_delivered[k] = delivered[k];
      start_skip[k] = skipped[k];
      leftover[k] = made_q[k].size();
      first_watch[k] = 1;
      tx_seq[k] = 8 * k + 3;
      start_traffic(k, POOL_MISS, POOL_MISS, 1, int'(plan[63:48]), int'(plan[79:64]));
      wait_sent(k);
      drain_headers();
      drain_punts(30);
      got = delivered[k] - start_delivered[k];
      if (got < low || got > high)
        fail($sformatf("pipe %0d policer started from zero (interval %0d burst %0d): %0d of %0d records passed, %0d to %0d expected",
                       k, plan[111:96], plan[95:80], got, plan[79:64], low, high));
      if (first_watch[k] || skip_at_first[k] - start_skip[k] != leftover[k])
        fail($sformatf("pipe %0d: the saved tokens did not pass the first record", k));
      first_watch[k] = 0;
    end

    // global shaper: a rate, a burst, then a start from zero
    for (int k = 0; k < NPIPE; k++)
      expect_write(12'h020 + 12'(4 * k), 32'h0, 0);
    for (int s = 0; s < 3; s++) begin
      int interval;
      int burst;
      int window;
      int low;
      int high;
      int got;
      int records;
      int base;
      interval = int'(shaper_plan[s][127:112]);
      burst = int'(shaper_plan[s][111:96]);
      records = int'(shaper_plan[s][95:80]);
      window = int'(shaper_plan[s][79:64]);
      low = int'(shaper_plan[s][47:32]);
      high = int'(shaper_plan[s][31:16]);
      write_enable(9'h0FF);
      for (int k = 0; k < NPIPE; k++) begin
        tx_seq[k] = 16 * k + 40 * s;
        start_traffic(k, POOL_MISS, POOL_MISS, 1, 1, records / NPIPE);
      end
      for (int k = 0; k < NPIPE; k++)
        wait_sent(k);
      drain_headers();
      expect_write(A_GLOBAL_BUCKET, {16'(burst), 16'(interval)}, 0);
      cycles(int'(shaper_plan[s][63:48]));
      for (int k = 0; k < NPIPE; k++)
        fifo_known[k] = records / NPIPE;
      base = punts_sent;
      punt_times.delete();
      record_punt_times = 1;
      rr_exact = 1;
      write_enable(9'h1FF);
      begin
        int n;
        n = 0;
        while (punt_times.size() == 0 && n < 5000) begin
          @(posedge clk);
          n++;
        end
      end
      cycles(window + 2);
      got = 0;
      foreach (punt_times[i])
        if (punt_times[i] < punt_times[0] + window)
          got++;
      if (got < low || got > high)
        fail($sformatf("global shaper (interval %0d burst %0d): %0d records in %0d cycles, %0d to %0d expected",
                       interval, burst, got, window, low, high));
      expect_write(A_GLOBAL_BUCKET, 32'h0, 0);
      begin
        int n;
        n = 0;
        while (punts_sent - base < records && n < 20000) begin
          @(posedge clk);
          n++;
        end
      end
      record_punt_times = 0;
      rr_exact = 0;
      if (punts_sent - base != records)
        fail($sformatf("shaper phase %0d: %0d of %0d records sent", s, punts_sent - base, records));
    end

    drain_punts(30);
    check_counters(1);
    instance_sweep();
    check_counters(1);
  endtask

  // all sixteen instance rows valid, with one set of IIDs and then with their
  // complements. Every pipe looks up each IID and each one-bit change of it,
  // and every change must be unknown.
  task automatic instance_sweep();
    for (int half = 0; half < 2; half++) begin
      for (int i = 0; i < IID_WORDS; i++)
        push_word(iid_load[half * IID_WORDS + i], 0);
      wait_words();
      cycles(100);
      for (int k = 0; k < NPIPE; k++) begin
        tx_seq[k] = 50 * k;
        start_traffic(k, POOL_IID + half, POOL_IID + half, 1, 1, pool_size(POOL_IID + half));
      end
      for (int k = 0; k < NPIPE; k++)
        wait_sent(k);
      drain_headers();
      drain_punts(40);
    end

    // the base rows again
    for (int i = 0; i < IID_WORDS; i++)
      push_word(iid_load[2 * IID_WORDS + i], 0);
    wait_words();
    cycles(100);
  endtask

  task automatic run_core_reset();
    logic [31:0] rdata;
    logic slverr;
    int low;
    int high;

    power_on();
    load_tables();
    write_header_fields(16'h2222, 8'h33);
    push_word(staged_mem[0], 0);
    wait_words();
    cycles(40);

    for (int k = 0; k < NPIPE; k++) begin
      hdr_mode[k] = 1;
      start_traffic(k, POOL_MIX, POOL_MISS, 5, 1, -1);
    end
    punt_mode = 1;
    cycles(400);

    // reset in mid-traffic with every source kept valid
    #0.21;
    fork
      core_reset_pulse(37.3);
      begin
        wait (core_effect);
        push_word(staged_mem[1], 0);
        push_word(staged_mem[2], 0);
      end
      begin
        @(posedge rst_n);
        apb_read(12'h100, rdata, slverr);
        high = lookups[0];
      end
    join
    if (!slverr && rdata > 32'(high))
      fail($sformatf("LOOKUPS0 read at the end of a core reset gave %0d, at most %0d expected", rdata, high));
    expect_read(A_UDP_DPORT, 32'h2222, 0);
    expect_read(A_OUTER_TTL, 32'h33, 0);
    wait_words();
    upd_drops_expected = 1;

    for (int k = 0; k < NPIPE; k++)
      start_traffic(k, POOL_STAGED, POOL_MISS, 5, 1, -1);
    cycles(300);
    stop_traffic();
    for (int k = 0; k < NPIPE; k++)
      hdr_mode[k] = 0;
    punt_mode = 0;
    drain_headers();
    drain_punts(40);
    check_counters(1);
    check_first_nonces();

    // the arbiter pointer restarts at pipe 0
    rst_n = 1'b0;
    #31.7;
    rst_n = 1'b1;
    wait_core_up(8'hFF);
    write_enable(9'h0FF);
    for (int k = NPIPE - 1; k >= 0; k--) begin
      tx_seq[k] = 3 * k;
      start_traffic(k, POOL_MISS, POOL_MISS, 1, 1, 3);
    end
    for (int k = 0; k < NPIPE; k++)
      wait_sent(k);
    drain_headers();
    cycles(20);
    for (int k = 0; k < NPIPE; k++)
      fifo_known[k] = 3;
    rr_exact = 1;
    write_enable(9'h1FF);
    drain_punts(30);
    rr_exact = 0;
    check_counters(0);
  endtask

  task automatic run_apb_reset();
    logic [31:0] rdata;
    logic slverr;
    int sent_before;
    int sent_after;
    longint mark;

    power_on();
    load_tables();
    write_header_fields(16'h7777, 8'h77);
    expect_write(A_GLOBAL_BUCKET, {16'd1, 16'd20}, 0);
    expect_write(12'h020, {16'd2, 16'd8}, 0);

    for (int k = 0; k < NPIPE; k++)
      start_traffic(k, POOL_MIX, POOL_MISS, 4, 1, -1);
    cycles(100);
    ready_always = 1;
    punt_times.delete();
    record_punt_times = 1;
    cycles(400);
    sent_before = punt_times.size();
    if (sent_before > 400 / 20 + 2)
      fail($sformatf("%0d punt records in 400 cycles at interval 20", sent_before));

    // apb reset alone; the first access starts right after it ends
    cfg_begin('{dport: DPORT_DEFAULT, ttl: TTL_DEFAULT});
    #0.37;
    apb_rst_n = 1'b0;
    #47.9;
    apb_rst_n = 1'b1;
    apb_read(12'h100, rdata, slverr);
    if (slverr)
      fail("status read after an APB reset completed with slverr");
    else if (rdata > 32'(lookups[0]) || rdata + 64 < 32'(lookups0_history[(cycle - 40) % 64]))
      fail($sformatf("LOOKUPS0 %0d outside %0d..%0d", rdata, lookups0_history[(cycle - 40) % 64], lookups[0]));
    cfg_end();
    read_config_defaults();

    cycles(100);
    punt_times.delete();
    cycles(400);
    sent_after = punt_times.size();
    record_punt_times = 0;
    if (sent_after < 60)
      fail($sformatf("%0d punt records in 400 cycles after the shaper returned to its default (off)", sent_after));

    ready_always = 0;
    stop_traffic();
    drain_headers();
    drain_punts(40);
    check_counters(0);
  endtask

  task automatic run_r5();
    logic [31:0] rdata;
    logic slverr;
    int completed;
    int refused;
    logic [7:0] ttl;

    power_on();
    load_tables();

    // status read
    completed = 0;
    refused = 0;
    for (int d = 0; d < 24; d++) begin
      int old;
      start_traffic(0, POOL_ENCAP, POOL_ENCAP, 0, 1, 3 + d % 4);
      wait_sent(0);
      drain_headers();
      cycles(8);
      old = lookups[0];
      fork
        apb_read(12'h100, rdata, slverr);
        begin
          @(negedge apb_clk);
          #(2.5 * d + 0.31);
          core_reset_pulse(24.7);
        end
      join
      wait_core_up(8'hFF);
      if (slverr)
        refused++;
      else begin
        completed++;
        if (rdata != 32'(old))
          fail($sformatf("status read cut by a core reset at +%0.1f ns returned %0d without slverr, %0d expected",
                         2.5 * d, rdata, old));
      end
    end
    $display("status reads cut by a core reset: %0d completed, %0d refused", completed, refused);
    if (completed == 0 || refused == 0)
      fail($sformatf("status reads: %0d completed and %0d refused; the reset did not cover every phase", completed, refused));

    // configuration write
    completed = 0;
    refused = 0;
    ttl = cfg_cur.ttl;
    for (int d = 0; d < 24; d++) begin
      logic [7:0] next;
      next = ttl ^ 8'(8'h35 + d);
      fork
        apb_access(1, A_OUTER_TTL, 32'(next), rdata, slverr);
        begin
          @(negedge apb_clk);
          #(2.5 * d + 0.31);
          core_reset_pulse(24.7);
        end
      join
      wait_core_up(8'hFF);
      if (!slverr) begin
        completed++;
        ttl = next;
      end else
        refused++;
      cfg_cur.ttl = ttl;
      cfg_old = cfg_cur;
      expect_read(A_OUTER_TTL, 32'(ttl), 0);
      start_traffic(0, POOL_ENCAP, POOL_ENCAP, 0, 1, 2);
      start_traffic(7, POOL_ENCAP, POOL_ENCAP, 0, 1, 2);
      wait_sent(0);
      wait_sent(7);
      drain_headers();
    end
    $display("configuration writes cut by a core reset: %0d completed, %0d refused", completed, refused);
    if (completed == 0 || refused == 0)
      fail($sformatf("configuration writes: %0d completed and %0d refused; the reset did not cover every phase", completed, refused));

    // the same at the shortest core reset, with descriptors waiting on every
    // pipe. A refused write must not reach the first lookups after the reset,
    // and a completed one is in use from the edge at which it completes.
    completed = 0;
    refused = 0;
    for (int k = 0; k < NPIPE; k++)
      start_traffic(k, POOL_ENCAP, POOL_ENCAP, 0, 1, -1);
    for (int d = 0; d < 60; d++) begin
      logic [7:0] ttl_before;
      ttl_before = cfg_cur.ttl;
      image_ttl = ttl_before ^ 8'(8'h5B + 2 * d);
      cfg_begin('{dport: cfg_cur.dport, ttl: image_ttl});
      image_old = 0;
      image_new = 0;
      fork
        begin
          cfg_end_on_write = 1;
          apb_access(1, A_OUTER_TTL, 32'(image_ttl), rdata, slverr);
          cfg_end_on_write = 0;
        end
        begin
          @(negedge apb_clk);
          #(0.9 * d + 0.23);
          image_from = cycle;
          image_watch = 1;
          core_reset_pulse(20.1);
        end
      join
      wait_core_up(8'hFF);
      cycles(80);
      image_watch = 0;
      if (slverr) begin
        refused++;
        if (image_new != 0)
          fail($sformatf("write of TTL %h refused at a core reset, but %0d records after the reset carry it", image_ttl,
                         image_new));
        cfg_cur.ttl = ttl_before;
        cfg_old = cfg_cur;
      end else
        completed++;
      cfg_end();
      if (image_old + image_new == 0)
        fail("no record after the core reset");
      expect_read(A_OUTER_TTL, 32'(cfg_cur.ttl), 0);
    end
    $display("configuration writes cut by the shortest core reset: %0d completed, %0d refused", completed, refused);
    if (completed == 0 || refused == 0)
      fail($sformatf("configuration writes: %0d completed and %0d refused at the shortest reset", completed, refused));

    write_back_to_back(8);
    stop_traffic();
    drain_headers();
    check_counters(0);
  endtask

  // writes whose setup phase follows the previous access phase at once
  task automatic write_back_to_back(int count);
    int n;
    @(negedge apb_clk);
    for (int i = 0; i < count; i++) begin
      cfg_t next;
      next = cfg_cur;
      if (i % 2 == 0)
        next.ttl = cfg_cur.ttl ^ 8'(8'h27 + i);
      else
        next.dport = cfg_cur.dport ^ 16'(16'h1357 * (i + 1));
      cfg_begin(next);
      apb_sel = 1'b1;
      apb_enable = 1'b0;
      apb_write = 1'b1;
      apb_addr = (i % 2 == 0) ? A_OUTER_TTL : A_UDP_DPORT;
      apb_wdata = (i % 2 == 0) ? 32'(next.ttl) : 32'(next.dport);
      @(negedge apb_clk);
      apb_enable = 1'b1;
      n = 0;
      do begin
        @(posedge apb_clk);
        n++;
      end while (apb_ready !== 1'b1 && n < 2000);
      if (apb_ready !== 1'b1 || apb_slverr !== 1'b0)
        fail($sformatf("back-to-back write %0d: ready %b slverr %b", i, apb_ready, apb_slverr));
      cfg_end();
      @(negedge apb_clk);
    end
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    expect_read(A_OUTER_TTL, 32'(cfg_cur.ttl), 0);
    expect_read(A_UDP_DPORT, 32'(cfg_cur.dport), 0);
  endtask

  task automatic run_power_up();
    logic [31:0] rdata;
    logic slverr;
    int tries;

    // both resets low, the APB reset ends first
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #61.3;
    apb_rst_n = 1'b1;
    for (int k = 0; k < NPIPE; k++)
      start_traffic(k, POOL_MIX, POOL_MISS, 0, 1, -1);
    push_word(load_mem[0], 0);
    expect_read(A_ID, ID_VALUE, 0);
    expect_read(A_UDP_DPORT, 32'(DPORT_DEFAULT), 0);
    expect_write(A_OUTER_TTL, 32'h33, 1);
    expect_read(A_OUTER_TTL, 32'(TTL_DEFAULT), 0);
    expect_read(12'h100, 32'h0, 1);
    expect_write(A_ENABLE, 32'h0, 1);
    expect_read(A_ENABLE, 32'h1FF, 0);
    expect_read(A_PUNTS_SENT, 32'h0, 1);
    expect_write(12'h014, 32'h1, 1);
    read_config_defaults();
    if (accepted[0] != 0)
      fail("descriptor accepted while the core is in reset");

    for (int k = 0; k < NPIPE; k++)
      tx_on[k] = 0;
    accept_wild = 1;
    #3.7;
    rst_n = 1'b1;
    tries = 0;
    do begin
      apb_read(12'h104, rdata, slverr);
      tries++;
    end while (slverr && tries < 10);
    if (slverr)
      fail("status reads refused after the core reset ended");
    wait_core_up(8'hFF);
    stop_traffic();
    wait_words();
    drain_headers();
    accept_wild = 0;
    load_tables();

    for (int k = 0; k < NPIPE; k++)
      start_traffic(k, POOL_MIX, POOL_MISS, 0, 1, -1);
    cycles(150);
    write_header_fields(16'h5150, 8'h21);
    cycles(150);
    stop_traffic();
    drain_headers();
    drain_punts(40);
    check_counters(0);

    // both low again, the core reset ends first
    rst_n = 1'b0;
    #13.9;
    apb_rst_n = 1'b0;
    #40.3;
    rst_n = 1'b1;
    #150.1;
    apb_rst_n = 1'b1;
    cfg_cur = '{dport: DPORT_DEFAULT, ttl: TTL_DEFAULT};
    cfg_old = cfg_cur;
    tries = 0;
    do begin
      apb_read(12'h100, rdata, slverr);
      tries++;
    end while (slverr && tries < 10);
    if (slverr)
      fail("status reads refused after both resets ended");
    read_config_defaults();
    wait_core_up(8'hFF);
    for (int k = 0; k < NPIPE; k++)
      start_traffic(k, POOL_MIX, POOL_MISS, 0, 1, -1);
    cycles(200);
    stop_traffic();
    drain_headers();
    drain_punts(40);
    check_counters(0);
  endtask

  task automatic run_ordering();
    power_on();
    load_tables();
    window_rule = 1;
    for (int k = 0; k < NPIPE; k++)
      start_traffic(k, POOL_ORDER, POOL_MIX, 3, 1, -1);
    cycles(100);
    for (int j = 0; j < 4; j++) begin
      push_word(mid_mem[j], 1);
      cycles(100);
    end
    for (int j = 4; j < n_mid; j++)
      push_word(mid_mem[j], 1);
    wait_words();
    cycles(400);
    stop_traffic();
    drain_headers();
    drain_punts(40);
    for (int k = 0; k < NPIPE; k++)
      if (mprev[k] != n_mid)
        fail($sformatf("pipe %0d: last lookups saw %0d of %0d update words", k, mprev[k], n_mid));
    upd_drops_expected = mid_drops;
    $display("%0d records accepted inside an update window, %0d of them saw every word sent", window_records, window_new);
    check_first_nonces();
    check_counters(0);
  endtask

  // update bursts with traffic on every pipe, first with every header port
  // ready, then with one port held at a time until that pipe's credits run
  // out. The words rewrite loaded RLOC rows with their own values.
  task automatic credit_bursts();
    int rows [$];
    int start_words;
    for (int i = 0; i < n_load; i++)
      if (load_mem[i][159:156] == 4'd3)
        rows.push_back(i);
    if (rows.size() < 12)
      fail("too few RLOC words for the credit bursts");

    credit_start();
    cycles(40);
    for (int k = 0; k < NPIPE; k++)
      start_traffic(k, POOL_ENCAP, POOL_ENCAP, 0, 1, -1);
    cycles(60);
    for (int i = 0; i < 24; i++)
      push_word(load_mem[rows[i % rows.size()]], 0);
    wait_words();
    cycles(100);

    for (int k = 0; k < NPIPE; k++) begin
      int n;
      int quiet;
      hdr_mode[k] = 3;
      n = 0;
      quiet = 0;
      while (quiet < 40 && n < 2000) begin
        @(posedge clk);
        quiet = (desc_ready[k] === 1'b0) ? quiet + 1 : 0;
        n++;
      end
      if (quiet < 40)
        fail($sformatf("pipe %0d did not stall with its header port held", k));
      start_words = credit_words;
      for (int i = 0; i < 10; i++)
        push_word(load_mem[rows[(3 * k + i) % rows.size()]], 0);
      cycles(150);
      if (credit_words - start_words != UPD_FIFO_DEPTH)
        fail($sformatf("%0d update words taken while pipe %0d was stalled, its %0d credits expected", credit_words - start_words,
                       k, UPD_FIFO_DEPTH));
      hdr_mode[k] = 0;
      wait_words();
      cycles(100);
    end

    stop_traffic();
    drain_headers();
    cycles(40);
    for (int k = 0; k < NPIPE; k++)
      if (credit_left[k] != credit_words)
        fail($sformatf("pipe %0d: write slots for %0d of %0d words", k, credit_left[k], credit_words));
    $display("credit check: %0d words over %0d edges", credit_words, credit_edges);
    credit_on = 0;
  endtask

  task automatic run_stall();
    power_on();
    load_tables();
    credit_bursts();
    for (int k = 0; k < NPIPE; k++) begin
      hdr_mode[k] = 2;
      hdr_count[k] = 10 + 17 * k;
      start_traffic(k, POOL_MIX, POOL_MISS, 6, 1, -1);
    end
    punt_mode = 1;
    cycles(200);
    for (int j = 0; j < n_mid; j++) begin
      push_word(mid_mem[j], 1);
      cycles(150);
    end
    wait_words();
    cycles(300);
    for (int k = 0; k < NPIPE; k++)
      hdr_mode[k] = 0;
    punt_mode = 0;
    force_all_count = n_mid;
    force_all_from = cycle + 400;
    cycles(800);
    stop_traffic();
    drain_headers();
    drain_punts(60);
    for (int k = 0; k < NPIPE; k++)
      if (mprev[k] != n_mid)
        fail($sformatf("pipe %0d: last lookups saw %0d of %0d update words", k, mprev[k], n_mid));
    upd_drops_expected = mid_drops;
    check_counters(1);
  endtask

  task automatic run_test_mode();
    power_on();
    load_tables();
    write_header_fields(16'h4A4A, 8'h0B);

    // resets from the pins, with traffic running
    test_mode = 1'b1;
    for (int k = 0; k < NPIPE; k++) begin
      hdr_mode[k] = 1;
      start_traffic(k, POOL_MIX, POOL_MISS, 4, 1, -1);
    end
    punt_mode = 1;
    cycles(300);

    // the tree registers are bypassed, so the pipes' ports are quiet after
    // the first edge of the reset rather than the second
    @(negedge clk);
    #0.13;
    fork
      core_reset_pulse(37.3);
      begin
        @(negedge clk);
        if (desc_ready !== 8'h00 || hdr_valid !== 8'h00)
          fail($sformatf("test mode: desc_ready %h hdr_valid %h after the first edge of a core reset", desc_ready, hdr_valid));
      end
    join
    expect_read(A_UDP_DPORT, 32'h4A4A, 0);
    expect_read(A_OUTER_TTL, 32'h0B, 0);
    wait_core_up(8'hFF);
    cycles(300);
    stop_traffic();
    for (int k = 0; k < NPIPE; k++)
      hdr_mode[k] = 0;
    punt_mode = 0;
    drain_headers();
    drain_punts(40);
    check_counters(1);
    check_first_nonces();

    // apb reset from the pin
    cfg_begin('{dport: DPORT_DEFAULT, ttl: TTL_DEFAULT});
    apb_rst_n = 1'b0;
    #31.9;
    apb_rst_n = 1'b1;
    read_config_defaults();
    cfg_end();
    for (int k = 0; k < NPIPE; k++)
      start_traffic(k, POOL_ENCAP, POOL_MISS, 3, 1, 20 + k);
    for (int k = 0; k < NPIPE; k++)
      wait_sent(k);
    drain_headers();
    drain_punts(40);
    check_counters(0);
  endtask

  // words that the top takes while every pipe is stalled: its credits and the
  // registers in front of them, so the count is the same after every reset
  task automatic update_capacity(output int taken);
    int n;
    int quiet;
    int pushed;
    for (int k = 0; k < NPIPE; k++) begin
      hdr_mode[k] = 3;
      start_traffic(k, POOL_ENCAP, POOL_ENCAP, 0, 1, -1);
    end
    n = 0;
    quiet = 0;
    while (quiet < 60 && n < 3000) begin
      @(posedge clk);
      quiet = (desc_ready === 8'h00) ? quiet + 1 : 0;
      n++;
    end
    if (quiet < 60)
      fail("the pipes did not stall with every header port held");

    // rewrites of loaded RLOC rows that no mid-traffic word touches
    pushed = 0;
    for (int i = 0; i < n_load && pushed < 12; i++) begin
      bit touched;
      if (load_mem[i][159:156] != 4'd3)
        continue;
      touched = 0;
      for (int j = 0; j < n_mid; j++)
        if (mid_mem[j][159:156] == 4'd3 && mid_mem[j][155:148] == load_mem[i][155:148])
          touched = 1;
      if (!touched) begin
        push_word(load_mem[i], 0);
        pushed++;
      end
    end
    if (pushed < 12)
      fail("too few RLOC words for the capacity test");
    taken = 0;
    for (int i = 0; i < 400; i++) begin
      @(posedge clk);
      if (upd_acc)
        taken++;
    end

    for (int k = 0; k < NPIPE; k++)
      hdr_mode[k] = 0;
    stop_traffic();
    wait_words();
    drain_headers();
    drain_punts(40);
  endtask

  task automatic run_reset_idle();
    logic [31:0] rdata;
    logic slverr;

    power_on();
    load_tables();
    write_header_fields(16'h3131, 8'h31);
    for (int k = 0; k < NPIPE; k++)
      start_traffic(k, POOL_MIX, POOL_MISS, 0, 1, 40 + k);
    for (int k = 0; k < NPIPE; k++)
      wait_sent(k);
    drain_headers();
    drain_punts(40);
    check_counters(1);

    // core reset alone, every port idle before, during and after it
    cycles(60);
    core_reset_pulse(29.3);
    cycles(20);
    if (desc_ready !== 8'h00 || upd_ready !== 1'b0 || punt_valid !== 1'b0 || hdr_valid !== 8'h00)
      fail($sformatf("ports active 20 cycles after a core reset: desc_ready %h upd_ready %b", desc_ready, upd_ready));
    wait_core_up(8'hFF);
    cycles(60);
    expect_read(A_UDP_DPORT, 32'h3131, 0);
    expect_read(A_OUTER_TTL, 32'h31, 0);
    check_counters(1);
    for (int k = 0; k < NPIPE; k++)
      start_traffic(k, POOL_MIX, POOL_MISS, 0, 1, 30 + 2 * k);
    for (int k = 0; k < NPIPE; k++)
      wait_sent(k);
    drain_headers();
    drain_punts(40);
    check_first_nonces();
    check_counters(1);

    // apb reset alone; the core keeps its counters and takes the default image
    cycles(60);
    apb_rst_n = 1'b0;
    #41.7;
    apb_rst_n = 1'b1;
    cfg_begin('{dport: DPORT_DEFAULT, ttl: TTL_DEFAULT});
    read_config_defaults();
    expect_read(12'h100, 32'(lookups[0]), 0);
    cfg_end();
    for (int k = 0; k < NPIPE; k++)
      start_traffic(k, POOL_MIX, POOL_MISS, 0, 1, 30 + k);
    for (int k = 0; k < NPIPE; k++)
      wait_sent(k);
    drain_headers();
    drain_punts(40);
    check_counters(1);
    shaper_from_off();
    check_counters(1);
  endtask

  // a shaper that was off holds its cycle count at zero, so once turned on
  // it gives its first token an interval later, the crossing's margin aside
  task automatic shaper_from_off();
    longint turned_on;
    int n;
    write_enable(9'h0FF);
    for (int k = 0; k < NPIPE; k++) begin
      tx_seq[k] = 5 * k;
      start_traffic(k, POOL_MISS, POOL_MISS, 1, 1, 4);
    end
    for (int k = 0; k < NPIPE; k++)
      wait_sent(k);
    drain_headers();
    cycles(20);
    expect_write(A_GLOBAL_BUCKET, {16'd1, 16'(SHAPER_INTERVAL)}, 0);
    turned_on = cycle;
    punt_times.delete();
    record_punt_times = 1;
    write_enable(9'h1FF);
    n = 0;
    while (punt_times.size() == 0 && n < 4 * SHAPER_INTERVAL) begin
      @(posedge clk);
      n++;
    end
    record_punt_times = 0;
    if (punt_times.size() != 0)
      $display("first record through the shaper %0d cycles after it was turned on", punt_times[0] - turned_on);
    if (punt_times.size() == 0)
      fail("no punt record passed the shaper");
    else if (punt_times[0] < turned_on + SHAPER_INTERVAL - SHAPER_MARGIN)
      fail($sformatf("first record %0d cycles after the shaper was turned on, interval %0d", punt_times[0] - turned_on,
                     SHAPER_INTERVAL));
    expect_write(A_GLOBAL_BUCKET, 32'h0, 0);
    drain_punts(40);
  endtask

  task automatic run_reset_first();
    logic [31:0] rdata;
    logic slverr;
    int capacity_start;
    int capacity_end;

    power_on();
    load_tables();
    update_capacity(capacity_start);
    $display("update words taken with every pipe stalled: %0d", capacity_start);
    if (capacity_start != UPD_FIFO_DEPTH)
      fail($sformatf("update words taken with every pipe stalled: %0d, the FIFO depth %0d expected", capacity_start,
                     UPD_FIFO_DEPTH));

    // core reset; in the first cycle after rst_n rises a word on the update
    // port, a descriptor on every pipe, punt_ready high and an APB read
    window_rule = 1;
    write_enable(9'h1FF);
    cycles(50);
    rst_n = 1'b0;
    #33.1;
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    push_word(mid_mem[0], 1);
    for (int k = 0; k < NPIPE; k++)
      start_traffic(k, POOL_ORDER, POOL_MIX, 3, 1, -1);
    apb_read(12'h100, rdata, slverr);
    if (!slverr && rdata > 32'(lookups[0]))
      fail($sformatf("LOOKUPS0 read as the core reset ended gave %0d, at most %0d expected", rdata, lookups[0]));
    wait_words();
    cycles(400);
    stop_traffic();
    drain_headers();
    drain_punts(40);
    for (int k = 0; k < NPIPE; k++)
      if (mprev[k] != 1)
        fail($sformatf("pipe %0d: lookups after the reset saw %0d update words, 1 expected", k, mprev[k]));
    check_counters(1);

    update_capacity(capacity_end);
    if (capacity_end != capacity_start)
      fail($sformatf("update words taken with every pipe stalled: %0d after the reset, %0d before", capacity_end, capacity_start));

    // apb reset; in the first cycle after apb_rst_n rises a configuration
    // write, and traffic and an update word on the core side
    cycles(50);
    apb_rst_n = 1'b0;
    #38.3;
    @(posedge apb_clk);
    #0.1;
    apb_rst_n = 1'b1;
    push_word(mid_mem[1], 1);
    for (int k = 0; k < NPIPE; k++)
      start_traffic(k, POOL_ORDER, POOL_MIX, 3, 1, -1);
    cfg_begin('{dport: DPORT_DEFAULT, ttl: 8'h5A});
    expect_write(A_OUTER_TTL, 32'h5A, 0);
    cfg_end();
    expect_read(A_OUTER_TTL, 32'h5A, 0);
    expect_read(A_UDP_DPORT, 32'(DPORT_DEFAULT), 0);
    wait_words();
    cycles(400);
    stop_traffic();
    drain_headers();
    drain_punts(40);
    for (int k = 0; k < NPIPE; k++)
      if (mprev[k] != 2)
        fail($sformatf("pipe %0d: lookups after the APB reset saw %0d update words, 2 expected", k, mprev[k]));
    check_counters(1);
  endtask

  // instance-table cases, placed after the others as pools POOL_IID and POOL_IID + 1
  task automatic load_instance_cases(int pool_entries, int pools);
    int first;
    int second;
    int count;
    $readmemh("tests/cases/engine/iid_sizes.hex", iid_sizes);
    first = int'(iid_sizes[1]);
    second = int'(iid_sizes[2]);
    count = int'(iid_sizes[3]);
    if (iid_sizes[0] !== 32'(IID_WORDS) || first == 0 || second == 0 || count != first + second || pools != POOL_IID ||
        n_templates + count > MAX_TEMPLATES || n_variants + count > MAX_VARIANTS || pool_entries + count > MAX_POOL) begin
      $display("BENCH FAIL instance-table case files missing or too large");
      $finish;
    end
    $readmemh("tests/cases/engine/iid_load.hex", iid_load);
    $readmemh("tests/cases/engine/iid_templates.hex", template_mem, n_templates, n_templates + count - 1);
    $readmemh("tests/cases/engine/iid_index.hex", iid_index, 0, count - 1);
    $readmemh("tests/cases/engine/iid_variants.hex", variant_mem, n_variants, n_variants + count - 1);
    for (int i = 0; i < count; i++) begin
      template_index[n_templates + i] = {16'(n_variants + int'(iid_index[i][23:8])), iid_index[i][7:0]};
      pool_mem[pool_entries + i] = 16'(n_templates + i);
    end
    pool_index[POOL_IID] = {16'(pool_entries), 16'(first)};
    pool_index[POOL_IID + 1] = {16'(pool_entries + first), 16'(second)};
    n_templates += count;
    n_variants += count;
  endtask

  // bench self-check: the header built here from a template equals the model's
  task automatic check_cases();
    cfg_t defaults;
    defaults = '{dport: DPORT_DEFAULT, ttl: TTL_DEFAULT};
    for (int i = 0; i < n_variants; i++) begin
      logic [319:0] base;
      base = variant_mem[i][319:0];
      if (build_header(base, base[H_TAG_HI:H_TAG_LO], defaults, base[55:32]) != base)
        fail($sformatf("variant %0d: bench header build disagrees with the model", i));
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    $readmemh("tests/cases/engine/sizes.hex", sizes);
    n_load = int'(sizes[0]);
    n_templates = int'(sizes[1]);
    n_variants = int'(sizes[2]);
    n_mid = int'(sizes[3]);
    mid_drops = int'(sizes[4]);
    n_regs = int'(sizes[7]);
    sweep_base = int'(sizes[8]);
    $readmemh("tests/cases/engine/load.hex", load_mem, 0, n_load - 1);
    $readmemh("tests/cases/engine/mid.hex", mid_mem, 0, n_mid - 1);
    $readmemh("tests/cases/engine/staged.hex", staged_mem);
    $readmemh("tests/cases/engine/templates.hex", template_mem, 0, n_templates - 1);
    $readmemh("tests/cases/engine/template_index.hex", template_index, 0, n_templates - 1);
    $readmemh("tests/cases/engine/variants.hex", variant_mem, 0, n_variants - 1);
    $readmemh("tests/cases/engine/pools.hex", pool_mem, 0, int'(sizes[5]) - 1);
    $readmemh("tests/cases/engine/pool_index.hex", pool_index, 0, int'(sizes[6]) - 1);
    $readmemh("tests/cases/engine/punt_plan.hex", punt_plan);
    $readmemh("tests/cases/engine/shaper_plan.hex", shaper_plan);
    $readmemh("tests/cases/engine/registers.hex", register_mem, 0, n_regs - 1);
    if (n_load == 0 || n_templates == 0 || n_regs == 0) begin
      $display("BENCH FAIL case files missing");
      $finish;
    end
    load_instance_cases(int'(sizes[5]), int'(sizes[6]));
    check_cases();
    $readmemh("tests/cases/engine/timing_trace.hex", timing_trace);
    check_timing_trace();

    #1;
    case (test)
      "workload": run_workload();
      "apb": run_apb();
      "punt": run_punt();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "r5": run_r5();
      "power_up": run_power_up();
      "ordering": run_ordering();
      "stall": run_stall();
      "test_mode": run_test_mode();
      "reset_idle": run_reset_idle();
      "reset_first": run_reset_first();
      default: fail($sformatf("unknown test %s", test));
    endcase

    cycles(10);
    if (pt_checked < 100)
      fail("pass-through barely checked");
    if (latency_samples > 0)
      $display("FIGURE latency_cycles %0d", max_latency);
    $display("FIGURE cycles %0d", cycle);
    $display("timing model: %0d pipe edges compared, %0d write slots seen on desc_ready", timing_edges, slots_inferred);
    if (timing_edges < 1000)
      fail("port timing barely compared");
    $display("run %s: %0d cycles, %0d header records checked, %0d punt records since the last core reset, %0d pass-through cycles, %0d mismatches",
             test, cycle, headers_checked, punts_sent, pt_checked, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches in test %s", errors, test);
    $finish;
  end

endmodule
