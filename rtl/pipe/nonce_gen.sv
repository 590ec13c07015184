module nonce_gen
  import lisp_pkg::*;
(
  input  logic        gclk,
  input  logic        rst_n,
  input  logic [2:0]  pipe_id,
  input  logic        step,
  output logic [23:0] nonce
);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      nonce <= {pipe_id, NONCE_SEED_LOW};
    end else if (step) begin
      nonce <= {nonce[22:0], nonce[23] ^ nonce[22] ^ nonce[21] ^ nonce[16]};
    end
  end

endmodule
