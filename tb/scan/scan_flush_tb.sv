`timescale 1ns/1ps

// the chains of one clock, driven and sampled on that clock alone
module scan_flush_domain #(
  parameter string CLOCK = "clk",
  parameter real   PERIOD = 10.0,
  parameter int    WIDTH = 16
) (
  output logic             clock,
  output logic [WIDTH-1:0] scan_in,
  input  logic [WIDTH-1:0] scan_out,
  output logic             done,
  output int               failures,
  output int               chains,
  output int               rows
);

  localparam int FLUSH = 520;
  localparam int PATTERN = 1200;
  localparam int SAMPLES = PATTERN + 600;
  localparam int LONGEST = 500;

  int          port [WIDTH];
  int          length [WIDTH];
  logic        pattern [WIDTH][PATTERN];
  logic        observed [WIDTH][SAMPLES];
  logic [31:0] lfsr;
  string       chains_file;
  string       name;
  int          handle;
  int          fields;
  int          bit_number;
  int          bit_length;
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
    clock = 1'b0;
    done = 1'b0;
    while (!done) begin
      #(PERIOD / 2) clock = ~clock;
    end
  end

  initial begin
    scan_in = 'z;
    failures = 0;
    chains = 0;
    rows = 0;

    // rows of clock, port bit and length
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("scan_flush: FAIL: no +chains=FILE");
      $finish;
    end
    handle = $fopen(chains_file, "r");
    if (handle == 0) begin
      $display("scan_flush: FAIL: cannot open %s", chains_file);
      $finish;
    end
    forever begin
      fields = $fscanf(handle, "%s %d %d", name, bit_number, bit_length);
      if (fields == 0 && $feof(handle)) begin
        break;
      end
      if (fields != 3) begin
        $display("scan_flush: FAIL: unparsed row %0d in %s", rows + 1, chains_file);
        $finish;
      end
      rows++;
      if (name != CLOCK) begin
        continue;
      end
      if (bit_number < 0 || bit_number >= WIDTH || bit_length <= 0 || bit_length > LONGEST) begin
        $display("scan_flush: FAIL: chain %0d of length %0d on %s is out of range", bit_number, bit_length, CLOCK);
        $finish;
      end
      port[chains] = bit_number;
      length[chains] = bit_length;
      chains++;
    end
    $fclose(handle);
    if (chains == 0) begin
      $display("scan_flush: FAIL: no chain on %s in %s", CLOCK, chains_file);
      $finish;
    end
    $display("scan_flush: %s: %0d chains, period %.1f ns", CLOCK, chains, PERIOD);

    // per-chain pseudo-random patterns, seeded by the port bit
    for (int chain = 0; chain < chains; chain++) begin
      lfsr = 32'hace1_0000 ^ (port[chain] * 32'h9e37_79b9) | 1;
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain][bit_index] = lfsr[0];
      end
    end

    // flush with zeros so that every flop holds a known value
    @(negedge clock);
    for (int chain = 0; chain < chains; chain++) begin
      scan_in[port[chain]] = 1'b0;
    end
    repeat (FLUSH) @(negedge clock);

    // sample is taken just before the rising edge, the input is changed just after the falling edge
    for (int sample = 0; sample < SAMPLES; sample++) begin
      for (int chain = 0; chain < chains; chain++) begin
        scan_in[port[chain]] = sample < PATTERN ? pattern[chain][sample] : 1'b0;
      end
      #(PERIOD / 2 - 1.0);
      for (int chain = 0; chain < chains; chain++) begin
        observed[chain][sample] = scan_out[port[chain]];
      end
      @(negedge clock);
    end

    // a bit driven before edge t leaves the chain's last flop at edge t + length - 1
    for (int chain = 0; chain < chains; chain++) begin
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
      $display("scan_flush: chain %0d: length %0d, pattern seen after %0s cycles, %0d mismatches", port[chain],
               length[chain], seen, mismatches);
      if (mismatches != 0 || delay_found != length[chain]) begin
        failures++;
      end
    end
    done = 1'b1;
  end

  initial begin
    #((FLUSH + SAMPLES + 100) * PERIOD);
    if (!done) begin
      $display("scan_flush: FAIL: watchdog on %s", CLOCK);
      $finish;
    end
  end

endmodule

module scan_flush_tb;

  localparam int WIDTH = 16;

  logic              clk;
  logic              rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  tri0  [WIDTH-1:0]  scan_in;
  wire  [WIDTH-1:0]  scan_out;
  logic              done;
  int                failures;
  int                chains;
  int                rows;

  scan_flush_domain #(
    .CLOCK ("clk"),
    .PERIOD(10.0),
    .WIDTH (WIDTH)
  ) u_clk (
    .clock   (clk),
    .scan_in (scan_in),
    .scan_out(scan_out),
    .done    (done),
    .failures(failures),
    .chains  (chains),
    .rows    (rows)
  );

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

  initial begin
    wait (done);
    if (chains != rows) begin
      $display("scan_flush: FAIL: %0d of %0d chains are on no clock of the bench", rows - chains, rows);
    end else if (failures == 0) begin
      $display("scan_flush: PASS: %0d chains", chains);
    end else begin
      $display("scan_flush: FAIL: %0d of %0d chains", failures, chains);
    end
    $finish;
  end

endmodule
