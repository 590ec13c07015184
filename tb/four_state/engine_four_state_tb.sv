`timescale 1ns/1ps

module engine_four_state_tb;

  localparam int PIPES = 8;
  localparam int IDLE_CYCLES = 300;
  // a reset may take up to eight cycles of its own clock to act
  localparam int RESET_ACTS = 8;
  localparam logic [23:0] KNOWN_IID = 24'h123456;
  localparam logic [23:0] UNKNOWN_IID = 24'h654321;

  logic          clk = 1'b0;
  logic          apb_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          apb_rst_n = 1'b0;
  logic [7:0]    desc_valid = '0;
  logic [1279:0] desc_data = 'x;
  logic [7:0]    hdr_ready = '1;
  logic          upd_valid = 1'b0;
  logic [159:0]  upd_data = 'x;
  logic          punt_ready = 1'b1;
  logic [511:0]  pt_in = 'x;
  logic [11:0]   apb_addr = 'x;
  logic          apb_sel = 1'b0;
  logic          apb_enable = 1'b0;
  logic          apb_write = 1'bx;
  logic [31:0]   apb_wdata = 'x;
  wire  [7:0]    desc_ready;
  wire  [7:0]    hdr_valid;
  wire  [2559:0] hdr_data;
  wire           upd_ready;
  wire           punt_valid;
  wire  [63:0]   punt_data;
  wire  [511:0]  pt_out;
  wire  [31:0]   apb_rdata;
  wire           apb_ready;
  wire           apb_slverr;
  wire  [151:0]  scan_out;

  lisp_engine dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .hdr_valid  (hdr_valid),
    .hdr_ready  (hdr_ready),
    .hdr_data   (hdr_data),
    .upd_valid  (upd_valid),
    .upd_ready  (upd_ready),
    .upd_data   (upd_data),
    .punt_valid (punt_valid),
    .punt_ready (punt_ready),
    .punt_data  (punt_data),
    .pt_in      (pt_in),
    .pt_out     (pt_out),
    .apb_clk    (apb_clk),
    .apb_rst_n  (apb_rst_n),
    .apb_addr   (apb_addr),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (152'd0),
    .scan_out   (scan_out)
  );

  always #0.4545 clk = ~clk;
  always #5 apb_clk = ~apb_clk;

  // control outputs by clock
  wire [17:0] core_control = {desc_ready, hdr_valid, upd_ready, punt_valid};
  wire [1:0] apb_control = {apb_ready, apb_slverr};

  int cycle = 0;
  int apb_cycle = 0;
  int core_checked = 0;
  int apb_checked = 0;
  int unknown = 0;
  bit core_checking = 1'b0;
  bit apb_checking = 1'b0;
  int accepted = 0;
  int headers = 0;
  int encaps = 0;
  int accepted_now;
  int headers_now;
  int encaps_now;
  int punts = 0;
  int apb_errors = 0;

  function automatic string core_name(input int index);
    if (index >= 10) return $sformatf("desc_ready[%0d]", index - 10);
    if (index >= 2) return $sformatf("hdr_valid[%0d]", index - 2);
    return (index == 1) ? "upd_ready" : "punt_valid";
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle % 100 == 0) begin
      $display("progress: clk cycle %0d", cycle);
      $fflush;
    end
    if (core_checking) begin
      core_checked <= core_checked + 1;
      for (int index = 0; index < 18; index++) begin
        if (core_control[index] !== 1'b0 && core_control[index] !== 1'b1) begin
          unknown <= unknown + 1;
          if (unknown < 20) begin
            $display("four_state: lisp_engine: %s is %b at clk cycle %0d", core_name(index), core_control[index], cycle);
          end
        end
      end
    end
    accepted_now = 0;
    headers_now = 0;
    encaps_now = 0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (desc_valid[pipe] === 1'b1 && desc_ready[pipe] === 1'b1) begin
        accepted_now = accepted_now + 1;
      end
      if (hdr_valid[pipe] === 1'b1 && hdr_ready[pipe] === 1'b1) begin
        headers_now = headers_now + 1;
        if (hdr_data[320 * pipe + 318 +: 2] === 2'd0) begin
          encaps_now = encaps_now + 1;
        end
      end
    end
    accepted <= accepted + accepted_now;
    headers <= headers + headers_now;
    encaps <= encaps + encaps_now;
    if (punt_valid === 1'b1 && punt_ready) punts <= punts + 1;
  end

  always @(posedge apb_clk) begin
    apb_cycle <= apb_cycle + 1;
    if (apb_checking) begin
      apb_checked <= apb_checked + 1;
      if ((^apb_control) === 1'bx) begin
        unknown <= unknown + 1;
        if (unknown < 20) begin
          $display("four_state: lisp_engine: apb_ready, apb_slverr are %b at apb_clk cycle %0d", apb_control, apb_cycle);
        end
      end
    end
  end

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited = 0;
    @(negedge apb_clk);
    apb_sel = 1'b1;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? data : 'x;
    @(negedge apb_clk);
    apb_enable = 1'b1;
    @(posedge apb_clk);
    while (apb_ready !== 1'b1 && waited < 200) begin
      @(posedge apb_clk);
      waited++;
    end
    read_data = apb_rdata;
    if (apb_slverr !== 1'b0 || waited >= 200) apb_errors++;
    @(negedge apb_clk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'bx;
    apb_addr = 'x;
    apb_wdata = 'x;
  endtask

  task automatic send_update(input logic [3:0] table_code, input logic [7:0] row, input logic half,
                             input logic [127:0] data);
    @(negedge clk);
    upd_valid = 1'b1;
    upd_data = {table_code, row, half, 19'd0, data};
    @(posedge clk);
    while (upd_ready !== 1'b1) @(posedge clk);
    @(negedge clk);
    upd_valid = 1'b0;
    upd_data = 'x;
  endtask

  task automatic send_descriptors(input int pipe);
    for (int index = 0; index < 4; index++) begin
      @(negedge clk);
      desc_valid[pipe] = 1'b1;
      desc_data[160 * pipe +: 160] = {(index == 2) ? UNKNOWN_IID : KNOWN_IID, 32'h0A0B0C0D,
                                      32'h0A000000 + 32'(index) * 32'h1111_0000, 16'd1234, 16'd4341, 8'd17,
                                      16'd100, 16'(16 * pipe + index)};
      @(posedge clk);
      while (desc_ready[pipe] !== 1'b1) @(posedge clk);
    end
    @(negedge clk);
    desc_valid[pipe] = 1'b0;
    desc_data[160 * pipe +: 160] = 'x;
  endtask

  initial begin
    repeat (RESET_ACTS) @(posedge clk);
    @(negedge clk);
    core_checking = 1'b1;
  end

  initial begin
    repeat (RESET_ACTS) @(posedge apb_clk);
    @(negedge apb_clk);
    apb_checking = 1'b1;
  end

  // the pass-through bus keeps flowing, with no reset of its own
  always @(negedge clk) begin
    pt_in <= {16{cycle}};
  end

  initial begin
    logic [31:0] read_data;
    int timeout;

    // power-up: both resets low together, the APB reset released first
    #50 apb_rst_n = 1'b1;
    #30 rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);

    // register traffic
    $display("progress: registers at clk cycle %0d", cycle);
    apb_access(1'b0, 12'h000, 32'd0, read_data);
    if (read_data !== 32'h4C495350) begin
      $display("four_state: lisp_engine: ID read %h", read_data);
      apb_errors++;
    end
    apb_access(1'b1, 12'h00C, 32'h0000_0040, read_data);

    // tables, broadcast to every pipe: see the partition bench for the entries
    $display("progress: tables at clk cycle %0d, upd_ready %b", cycle, upd_ready);
    for (int row = 0; row < 16; row++) begin
      send_update(4'd0, 8'(row), 1'b0, (row == 0) ? {96'd0, 1'b1, 3'd0, 4'd0, KNOWN_IID} : 128'd0);
    end
    send_update(4'd8, 8'd0, 1'b0, {8{16'h8000}});
    send_update(4'd8, 8'd0, 1'b1, {8{16'h8000}});
    send_update(4'd1, 8'd0, 1'b0, {64'd0, 1'b1, 2'd0, 8'd0, 8'h05, 45'd0});
    send_update(4'd2, 8'd0, 1'b0, {64'd0, 5'd0, 8'd0, 3'd0, 48'hFFFF_FFFF_FFFF});
    send_update(4'd3, 8'd0, 1'b0, {64'd0, 32'hC0A8_0001, 32'hC0A8_0002});
    repeat (100) @(negedge clk);

    // lookups on every pipe, with header stalls and a slow CPU port
    $display("progress: lookups at clk cycle %0d, desc_ready %b", cycle, desc_ready);
    fork
      send_descriptors(0);
      send_descriptors(1);
      send_descriptors(2);
      send_descriptors(3);
      send_descriptors(4);
      send_descriptors(5);
      send_descriptors(6);
      send_descriptors(7);
      begin
        repeat (150) begin
          @(negedge clk);
          hdr_ready = ((cycle % 5) == 2) ? 8'h0F : 8'hFF;
          punt_ready = (cycle % 3) != 0;
        end
        hdr_ready = '1;
        punt_ready = 1'b1;
      end
    join

    $display("progress: draining at clk cycle %0d", cycle);
    timeout = 0;
    while ((headers < 32 || punts < 8) && timeout < 2000) begin
      @(negedge clk);
      timeout++;
    end
    repeat (50) @(negedge clk);

    $display("four_state: lisp_engine: %0d clk cycles (18 control bits) and %0d apb_clk cycles (2 control bits) checked, %0d unknown values",
             core_checked, apb_checked, unknown);
    $display("four_state: lisp_engine: %0d descriptors accepted, %0d header records (%0d encapsulated), %0d punt records, %0d APB errors",
             accepted, headers, encaps, punts, apb_errors);
    if (unknown != 0) begin
      $display("four_state: FAIL: lisp_engine: a control output was X or Z after the reset had acted");
      $fatal(1);
    end
    if (accepted != 32 || headers != 32 || encaps != 24 || punts != 8 || apb_errors != 0) begin
      $display("four_state: FAIL: lisp_engine: traffic did not complete as sent (expected 32 records, 24 encapsulated, 8 punts, no APB error)");
      $fatal(1);
    end
    $display("four_state: PASS: lisp_engine");
    $finish;
  end

  initial begin
    #5000;
    $display("four_state: FAIL: lisp_engine: time-out at clk cycle %0d", cycle);
    $fatal(1);
  end

endmodule
