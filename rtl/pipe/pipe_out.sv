module pipe_out
  import lisp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             advance,
  input  logic             in_valid,
  input  logic [HDR_W-1:0] in_record,
  output logic             hdr_valid,
  input  logic             hdr_ready,
  output logic [HDR_W-1:0] hdr_data,
  output logic             stall_request,
  output logic             stat_lookup,
  output logic             stat_encap,
  output logic             stat_drop,
  output logic             stat_punt
);

  // output register followed by a two-entry skid, filled in order
  logic             skid0_valid;
  logic             skid1_valid;
  logic [HDR_W-1:0] skid0;
  logic [HDR_W-1:0] skid1;

  logic       push;
  logic       pop;
  logic [1:0] count;
  logic [1:0] kept;
  logic [2:0] total;

  assign push = advance && in_valid;
  assign pop = hdr_valid && hdr_ready;
  assign count = 2'(hdr_valid) + 2'(skid0_valid) + 2'(skid1_valid);
  assign kept = count - 2'(pop);
  assign total = 3'(kept) + 3'(push);

  // the stall is registered, so one more record can arrive after it is requested
  assign stall_request = 3'(count) + 3'(push) >= 3'd3;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !pop && count == 2'd3));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_valid <= 1'b0;
      skid0_valid <= 1'b0;
      skid1_valid <= 1'b0;
    end else begin
      hdr_valid <= total >= 3'd1;
      skid0_valid <= total >= 3'd2;
      skid1_valid <= total >= 3'd3;
    end
  end

  // entry loads through clock gates, so the wide registers need no hold multiplexer
  logic out_load;
  logic skid0_load;
  logic skid1_load;
  logic out_clk;
  logic skid0_clk;
  logic skid1_clk;

  assign out_load = pop || !hdr_valid;
  assign skid0_load = pop || !skid0_valid;
  assign skid1_load = pop || !skid1_valid;

  clock_gate u_out_gate (
    .clk    (clk),
    .enable (out_load),
    .scan_en(scan_en),
    .gclk   (out_clk)
  );

  clock_gate u_skid0_gate (
    .clk    (clk),
    .enable (skid0_load),
    .scan_en(scan_en),
    .gclk   (skid0_clk)
  );

  clock_gate u_skid1_gate (
    .clk    (clk),
    .enable (skid1_load),
    .scan_en(scan_en),
    .gclk   (skid1_clk)
  );

  always_ff @(posedge out_clk) begin
    hdr_data <= pop && skid0_valid ? skid0 : in_record;
  end

  always_ff @(posedge skid0_clk) begin
    skid0 <= pop && skid1_valid ? skid1 : in_record;
  end

  always_ff @(posedge skid1_clk) begin
    skid1 <= in_record;
  end

  // counter events, one per transferred record
  logic [1:0] action;

  assign action = hdr_data[H_ACTION_HI:H_ACTION_LO];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_lookup <= 1'b0;
      stat_encap <= 1'b0;
      stat_drop <= 1'b0;
      stat_punt <= 1'b0;
    end else begin
      stat_lookup <= pop;
      stat_encap <= pop && action == ACT_ENCAP;
      stat_drop <= pop && action == ACT_DROP;
      stat_punt <= pop && action == ACT_PUNT;
    end
  end

endmodule
