`timescale 1ns/1ps

// stands in for every partition in the top's flush. the partition's own chains are flushed by its own run, so each
// scan bit here passes through a single flop, which checks only the top's wiring of the partition scan ports. every
// other output is tied low.
module lisp_pipe (
  input          clk,
  input          rst_n,
  input          desc_valid,
  output         desc_ready,
  input  [159:0] desc_data,
  output         hdr_valid,
  input          hdr_ready,
  output [319:0] hdr_data,
  input          upd_valid,
  input  [159:0] upd_data,
  output         upd_credit,
  output         punt_valid,
  output [63:0]  punt_data,
  input  [15:0]  cfg_udp_dport,
  input  [7:0]   cfg_ttl,
  input          cfg_enable,
  output         stat_lookup,
  output         stat_encap,
  output         stat_drop,
  output         stat_punt,
  output         stat_upd_drop,
  input  [2:0]   pipe_id,
  input          scan_en,
  input          test_mode,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  reg [15:0] scan_stage;

  always @(posedge clk) begin
    scan_stage <= scan_en ? scan_in : 16'b0;
  end

  assign scan_out = scan_stage;

  assign desc_ready = 1'b0;
  assign hdr_valid = 1'b0;
  assign hdr_data = 320'b0;
  assign upd_credit = 1'b0;
  assign punt_valid = 1'b0;
  assign punt_data = 64'b0;
  assign stat_lookup = 1'b0;
  assign stat_encap = 1'b0;
  assign stat_drop = 1'b0;
  assign stat_punt = 1'b0;
  assign stat_upd_drop = 1'b0;

endmodule
