// kept as its own level of hierarchy so that synthesis does not merge the copies
(* keep_hierarchy *)
module stall_copy (
  input  logic clk,
  input  logic rst_n,
  input  logic stall_request,
  output logic advance
);

  // open in reset so that the gated control flops see their reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b1;
    end else begin
      advance <= !stall_request;
    end
  end

endmodule
