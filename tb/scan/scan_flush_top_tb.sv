`timescale 1ns/1ps

module scan_flush_top_tb;

  localparam int WIDTH = 152;

  logic             clk;
  logic             apb_clk;
  logic             rst_n = 1'b1;
  logic             apb_rst_n = 1'b1;
  logic             scan_en = 1'b1;
  logic             test_mode = 1'b1;
  tri0  [WIDTH-1:0] scan_in;
  wire  [WIDTH-1:0] scan_out;
  logic             clk_done;
  logic             apb_done;
  int               clk_failures;
  int               apb_failures;
  int               clk_chains;
  int               apb_chains;
  int               rows;

  scan_flush_domain #(
    .CLOCK ("clk"),
    .PERIOD(10.0),
    .WIDTH (WIDTH)
  ) u_clk (
    .clock   (clk),
    .scan_in (scan_in),
    .scan_out(scan_out),
    .done    (clk_done),
    .failures(clk_failures),
    .chains  (clk_chains),
    .rows    (rows)
  );

  // apb_clk runs at its own period, so that a chain clocked from the wrong port cannot pass
  scan_flush_domain #(
    .CLOCK ("apb_clk"),
    .PERIOD(12.0),
    .WIDTH (WIDTH)
  ) u_apb_clk (
    .clock   (apb_clk),
    .scan_in (scan_in),
    .scan_out(scan_out),
    .done    (apb_done),
    .failures(apb_failures),
    .chains  (apb_chains),
    .rows    ()
  );

  // resets held released, test_mode takes the synchronisers' pins
  lisp_engine dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .desc_valid('0),
    .desc_ready(),
    .desc_data ('0),
    .hdr_valid (),
    .hdr_ready ('0),
    .hdr_data  (),
    .upd_valid (1'b0),
    .upd_ready (),
    .upd_data  ('0),
    .punt_valid(),
    .punt_ready(1'b0),
    .punt_data (),
    .pt_in     ('0),
    .pt_out    (),
    .apb_clk   (apb_clk),
    .apb_rst_n (apb_rst_n),
    .apb_addr  (12'd0),
    .apb_sel   (1'b0),
    .apb_enable(1'b0),
    .apb_write (1'b0),
    .apb_wdata (32'd0),
    .apb_rdata (),
    .apb_ready (),
    .apb_slverr(),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    wait (clk_done && apb_done);
    if (clk_chains + apb_chains != rows) begin
      $display("scan_flush: FAIL: %0d of %0d chains are on no clock of the bench", rows - clk_chains - apb_chains, rows);
    end else if (clk_failures + apb_failures == 0) begin
      $display("scan_flush: PASS: %0d chains", rows);
    end else begin
      $display("scan_flush: FAIL: %0d of %0d chains", clk_failures + apb_failures, rows);
    end
    $finish;
  end

endmodule
