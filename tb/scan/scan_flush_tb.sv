`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam int FLUSH = 520;
  localparam int PATTERN = 1200;
  localparam int SAMPLES = PATTERN + 600;
  localparam int LONGEST = 500;

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  lisp_pipe dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .desc_valid   (1'b0),
    .desc_ready   (),
    .desc_data    ('0),
    .hdr_valid    (),
    .hdr_ready    (1'b0),
    .hdr_data     (),
    .upd_valid    (1'b0),
    .upd_data     ('0),
    .upd_credit   (),
    .punt_valid   (),
    .punt_data    (),
    .cfg_udp_dport(16'd0),
    .cfg_ttl      (8'd0),
    .cfg_enable   (1'b0),
    .stat_lookup  (),
    .stat_encap   (),
    .stat_drop    (),
    .stat_punt    (),
    .stat_upd_drop(),
    .pipe_id      (3'd0),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #5 clk = ~clk;

  int          length [CHAINS];
  logic        pattern [CHAINS][PATTERN];
  logic        observed [CHAINS][SAMPLES];
  logic [31:0] lfsr [CHAINS];
  string       lengths_file;
  int          failures = 0;
  int          mismatches;
  int          delay_found;
  int          bad;
  string       seen;

  function automatic logic expected(int chain, int sample, int delay);
    if (sample < delay || sample - delay >= PATTERN) begin
      return 1'b0;
    end
    return pattern[chain][sample - delay];
  endfunction

  initial begin
    logic [31:0] words [CHAINS];
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("scan_flush: FAIL: no +lengths=FILE");
      $finish;
    end
    $readmemh(lengths_file, words);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (words[chain] === 'x || words[chain] == 0 || words[chain] > LONGEST) begin
        $display("scan_flush: FAIL: chain %0d has no valid length in %s", chain, lengths_file);
        $finish;
      end
      length[chain] = words[chain];
    end

    // per-chain pseudo-random patterns
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'hace1_0000 ^ (chain * 32'h9e37_79b9) | 1;
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        pattern[chain][bit_index] = lfsr[chain][0];
      end
    end

    // flush with zeros so that every flop holds a known value
    @(negedge clk);
    scan_in = '0;
    repeat (FLUSH) @(negedge clk);

    // sample is taken just before the rising edge, the input is changed just after the falling edge
    for (int sample = 0; sample < SAMPLES; sample++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = sample < PATTERN ? pattern[chain][sample] : 1'b0;
      end
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][sample] = scan_out[chain];
      end
      @(negedge clk);
    end

    // a bit driven before edge t leaves the chain's last flop at edge t + length - 1
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = 0;
      delay_found = -1;
      seen = "no number of";
      for (int sample = 0; sample < SAMPLES; sample++) begin
        if (observed[chain][sample] !== expected(chain, sample, length[chain])) begin
          mismatches++;
        end
      end
      for (int delay = 1; delay <= LONGEST + 1 && delay_found < 0; delay++) begin
        bad = 0;
        for (int sample = 0; sample < SAMPLES && bad == 0; sample++) begin
          if (observed[chain][sample] !== expected(chain, sample, delay)) begin
            bad++;
          end
        end
        if (bad == 0) begin
          delay_found = delay;
        end
      end
      if (delay_found >= 0) begin
        seen = $sformatf("%0d", delay_found);
      end
      $display("scan_flush: chain %0d: length %0d, pattern seen after %0s cycles, %0d mismatches", chain, length[chain],
               seen, mismatches);
      if (mismatches != 0 || delay_found != length[chain]) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("scan_flush: PASS: %0d chains", CHAINS);
    end else begin
      $display("scan_flush: FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

  initial begin
    #((FLUSH + SAMPLES + 100) * 10);
    $display("scan_flush: FAIL: watchdog");
    $finish;
  end

endmodule
