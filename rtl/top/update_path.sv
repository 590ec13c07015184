module update_path
  import lisp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             loaded,
  input  logic             upd_valid,
  input  logic [UPD_W-1:0] upd_data,
  output logic             upd_ready,
  input  logic [PIPES-1:0] credit_return,
  output logic             send_valid,
  output logic [UPD_W-1:0] send_data
);

  logic                  take;
  logic [PIPES-1:0][2:0] credits;
  logic [PIPES-1:0][2:0] credits_kept;
  logic [PIPES-1:0][2:0] credits_spent;
  logic [PIPES-1:0]      left_if_kept;
  logic [PIPES-1:0]      left_if_spent;

  assign take = upd_valid && upd_ready;

  // credits after this edge, with and without a transfer, so that upd_valid
  // only selects between two results that are ready early
  always_comb begin
    for (int k = 0; k < PIPES; k++) begin
      credits_kept[k] = credits[k] + {2'b00, credit_return[k]};
      credits_spent[k] = credits_kept[k] - 3'd1;
      left_if_kept[k] = credits_kept[k] != 3'd0;
      left_if_spent[k] = credits_spent[k] != 3'd0;
    end
  end

  // upd_ready is registered, so it is raised only when every pipe will still
  // hold a credit after this edge's transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_ready <= 1'b0;
      send_valid <= 1'b0;
      credits <= {PIPES{3'(UPD_CREDITS)}};
    end else begin
      upd_ready <= loaded && (take ? &left_if_spent : &left_if_kept);
      send_valid <= take;
      credits <= take ? credits_spent : credits_kept;
    end
  end

  // input register, qualified by send_valid
  always_ff @(posedge clk) begin
    send_data <= upd_data;
  end

endmodule
