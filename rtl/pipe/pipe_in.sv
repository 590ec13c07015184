module pipe_in
  import lisp_pkg::*;
(
  input  logic              clk,
  input  logic              gclk,
  input  logic              rst_n,
  input  logic              rst_port_n,
  input  logic              cfg_enable,
  input  logic              stall_request,
  input  logic              slot,
  input  logic              slot_next,
  input  logic              desc_valid,
  output logic              desc_ready,
  input  logic [DESC_W-1:0] desc_data,
  output logic              s0_valid,
  output logic              s0_marker,
  output logic [DESC_W-1:0] s0_data
);

  // ready is registered from the same next state as the stall replicas,
  // so a transfer edge is always an edge at which the pipeline advances
  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= cfg_enable && !stall_request && !slot_next;
    end
  end

  // input register
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_marker <= 1'b0;
    end else begin
      s0_valid <= desc_valid && desc_ready;
      s0_marker <= slot;
    end
  end

  always_ff @(posedge gclk) begin
    s0_data <= desc_data;
  end

endmodule
