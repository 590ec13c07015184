module update_stage
  import lisp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             valid_in,
  input  logic [UPD_W-1:0] data_in,
  input  logic [15:0]      udp_dport_in,
  input  logic [7:0]       ttl_in,
  output logic             valid_out,
  output logic [UPD_W-1:0] data_out,
  output logic [15:0]      udp_dport_out,
  output logic [7:0]       ttl_out
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= valid_in;
    end
  end

  always_ff @(posedge clk) begin
    data_out <= data_in;
    udp_dport_out <= udp_dport_in;
    ttl_out <= ttl_in;
  end

endmodule
