module punt_gen
  import lisp_pkg::*;
(
  input  logic              clk,
  input  logic              gclk,
  input  logic              rst_n,
  input  logic              advance,
  input  logic              in_valid,
  input  logic [1:0]        in_action,
  input  logic [1:0]        in_reason,
  input  logic [23:0]       iid,
  input  logic [31:0]       dip,
  input  logic [2:0]        pipe_id,
  output logic              punt_valid,
  output logic [PUNT_W-1:0] punt_data
);

  // sent once per record however long the stall
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      punt_valid <= 1'b0;
    end else begin
      punt_valid <= advance && in_valid && in_action == ACT_PUNT;
    end
  end

  always_ff @(posedge gclk) begin
    punt_data <= '0;
    punt_data[P_REASON_HI:P_REASON_LO] <= in_reason;
    punt_data[P_PIPE_HI:P_PIPE_LO] <= pipe_id;
    punt_data[P_IID_HI:P_IID_LO] <= iid;
    punt_data[P_DIP_HI:P_DIP_LO] <= dip;
  end

endmodule
