// kept as a module of its own, because synthesis would otherwise merge the
// copies in the channels into one register far from most of the pipes
(* keep_hierarchy *)
module reset_stage (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n_in;
  end

  // test mode takes the synchronised reset, which is then the pin
  assign rst_n_out = test_mode ? rst_n_in : rst_q;

endmodule
