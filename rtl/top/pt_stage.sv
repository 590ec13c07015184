module pt_stage
  import lisp_pkg::*;
(
  input  logic            clk,
  input  logic [PT_W-1:0] d,
  output logic [PT_W-1:0] q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
