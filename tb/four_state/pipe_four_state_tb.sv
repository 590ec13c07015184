`timescale 1ns/1ps

module pipe_four_state_tb;

  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 300;
  localparam int TIMEOUT_CYCLES = 4000;
  // a reset may take up to eight cycles to act
  localparam int RESET_ACTS = 8;
  localparam logic [23:0] KNOWN_IID = 24'h123456;
  localparam logic [23:0] UNKNOWN_IID = 24'h654321;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         desc_valid = 1'b0;
  logic [159:0] desc_data = 'x;
  logic         hdr_ready = 1'b1;
  logic         upd_valid = 1'b0;
  logic [159:0] upd_data = 'x;
  wire          desc_ready;
  wire          hdr_valid;
  wire  [319:0] hdr_data;
  wire          upd_credit;
  wire          punt_valid;
  wire  [63:0]  punt_data;
  wire          stat_lookup;
  wire          stat_encap;
  wire          stat_drop;
  wire          stat_punt;
  wire          stat_upd_drop;
  wire  [15:0]  scan_out;

  lisp_pipe dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .hdr_valid     (hdr_valid),
    .hdr_ready     (hdr_ready),
    .hdr_data      (hdr_data),
    .upd_valid     (upd_valid),
    .upd_data      (upd_data),
    .upd_credit    (upd_credit),
    .punt_valid    (punt_valid),
    .punt_data     (punt_data),
    .cfg_udp_dport (16'd4341),
    .cfg_ttl       (8'd64),
    .cfg_enable    (1'b1),
    .stat_lookup   (stat_lookup),
    .stat_encap    (stat_encap),
    .stat_drop     (stat_drop),
    .stat_punt     (stat_punt),
    .stat_upd_drop (stat_upd_drop),
    .pipe_id       (3'd5),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  always #0.4545 clk = ~clk;

  // control outputs
  wire [8:0] control = {desc_ready, hdr_valid, upd_credit, punt_valid, stat_lookup, stat_encap, stat_drop,
                        stat_punt, stat_upd_drop};
  string control_names [9] = '{"desc_ready", "hdr_valid", "upd_credit", "punt_valid", "stat_lookup",
                               "stat_encap", "stat_drop", "stat_punt", "stat_upd_drop"};

  int cycle = 0;
  int checked = 0;
  int unknown = 0;
  bit checking = 1'b0;
  int credits = 4;
  int accepted = 0;
  int headers = 0;
  int encaps = 0;
  int punts = 0;
  int upd_drops = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      checked <= checked + 1;
      for (int bit_index = 0; bit_index < 9; bit_index++) begin
        if (control[8 - bit_index] !== 1'b0 && control[8 - bit_index] !== 1'b1) begin
          unknown <= unknown + 1;
          if (unknown < 20) begin
            $display("four_state: lisp_pipe: %s is %b at cycle %0d", control_names[bit_index], control[8 - bit_index], cycle);
          end
        end
      end
    end
    if (upd_credit === 1'b1) credits <= credits + 1;
    if (desc_valid && desc_ready === 1'b1) accepted <= accepted + 1;
    if (hdr_valid === 1'b1 && hdr_ready) begin
      headers <= headers + 1;
      if (hdr_data[319:318] === 2'd0) encaps <= encaps + 1;
    end
    if (punt_valid === 1'b1) punts <= punts + 1;
    if (stat_upd_drop === 1'b1) upd_drops <= upd_drops + 1;
  end

  // update word, sent only while a credit is held
  task automatic send_update(input logic [3:0] table_code, input logic [7:0] row, input logic half,
                             input logic [127:0] data);
    while (credits == 0) @(negedge clk);
    upd_valid = 1'b1;
    upd_data = {table_code, row, half, 19'd0, data};
    credits = credits - 1;
    @(negedge clk);
    upd_valid = 1'b0;
    upd_data = 'x;
  endtask

  task automatic send_descriptor(input logic [23:0] iid, input logic [31:0] destination, input logic [15:0] tag);
    desc_valid = 1'b1;
    desc_data = {iid, 32'h0A0B0C0D, destination, 16'd1234, 16'd4341, 8'd17, 16'd100, tag};
    @(posedge clk);
    while (desc_ready !== 1'b1) @(posedge clk);
    @(negedge clk);
    desc_valid = 1'b0;
    desc_data = 'x;
  endtask

  initial begin
    int wait_cycles;

    // power-up with every flop and memory at X, reset held low
    repeat (RESET_ACTS) @(posedge clk);
    @(negedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - RESET_ACTS) @(negedge clk);
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);

    // instance table: row 0 maps KNOWN_IID to network 0, the other rows are cleared
    for (int row = 0; row < 16; row++) begin
      send_update(4'd0, 8'(row), 1'b0, (row == 0) ? {96'd0, 1'b1, 3'd0, 4'd0, KNOWN_IID} : 128'd0);
    end

    // root row 0: every slot a leaf to map-cache entry 0
    send_update(4'd8, 8'd0, 1'b0, {8{16'h8000}});
    send_update(4'd8, 8'd0, 1'b1, {8{16'h8000}});

    // entry 0 encapsulates with locator set 0, status bits 0x05
    send_update(4'd1, 8'd0, 1'b0, {64'd0, 1'b1, 2'd0, 8'd0, 8'h05, 45'd0});
    send_update(4'd2, 8'd0, 1'b0, {64'd0, 5'd0, 8'd0, 3'd0, 48'hFFFF_FFFF_FFFF});
    send_update(4'd3, 8'd0, 1'b0, {64'd0, 32'hC0A8_0001, 32'hC0A8_0002});

    // words that are dropped and counted: a reserved table code, a half-1 trie word with nothing staged
    send_update(4'd5, 8'd0, 1'b0, 128'd0);
    send_update(4'd9, 8'd3, 1'b1, 128'd0);
    repeat (60) @(negedge clk);

    // lookups: hits, unknown instances, and header stalls
    fork
      begin
        for (int index = 0; index < 32; index++) begin
          send_descriptor((index % 4 == 3) ? UNKNOWN_IID : KNOWN_IID, 32'h0A000000 + 32'(index) * 32'h1111_0000,
                          16'(index));
        end
      end
      begin
        repeat (200) begin
          @(negedge clk);
          hdr_ready = (cycle % 7) != 3;
        end
        hdr_ready = 1'b1;
      end
    join

    wait_cycles = 0;
    while (headers < accepted && wait_cycles < TIMEOUT_CYCLES) begin
      @(negedge clk);
      wait_cycles++;
    end
    repeat (50) @(negedge clk);

    $display("four_state: lisp_pipe: %0d cycles checked, %0d control bits each, %0d unknown values", checked, 9, unknown);
    $display("four_state: lisp_pipe: %0d descriptors accepted, %0d header records (%0d encapsulated), %0d punt records, %0d update words dropped, %0d credits held",
             accepted, headers, encaps, punts, upd_drops, credits);
    if (unknown != 0) begin
      $display("four_state: FAIL: lisp_pipe: a control output was X or Z after the reset had acted");
      $fatal(1);
    end
    if (accepted != 32 || headers != 32 || encaps != 24 || punts != 8 || upd_drops != 2 || credits != 4) begin
      $display("four_state: FAIL: lisp_pipe: traffic did not complete as sent (expected 32 records, 24 encapsulated, 8 punts, 2 dropped words, 4 credits)");
      $fatal(1);
    end
    $display("four_state: PASS: lisp_pipe");
    $finish;
  end

  initial begin
    #(TIMEOUT_CYCLES * 3);
    $display("four_state: FAIL: lisp_pipe: time-out at cycle %0d", cycle);
    $fatal(1);
  end

endmodule
