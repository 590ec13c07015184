module cfg_image
  import lisp_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       image_req,
  input  cfg_image_t image_hold,
  output logic       image_ack,
  output cfg_image_t image,
  output logic       loaded
);

  logic req_sync;
  logic armed;
  logic capture;

  sync_2ff u_req_sync (
    .clk(clk),
    .d  (image_req),
    .q  (req_sync)
  );

  // a request still high when a core reset ends belongs to an access that the
  // apb side is about to fail, so the core waits for a fresh request
  assign capture = req_sync && armed && !image_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      image_ack <= 1'b0;
      loaded <= 1'b0;
    end else begin
      if (!req_sync) begin
        armed <= 1'b1;
      end
      if (capture) begin
        image_ack <= 1'b1;
        loaded <= 1'b1;
      end else if (!req_sync) begin
        image_ack <= 1'b0;
      end
    end
  end

  // held data, qualified by the synchronised request
  logic image_clk;

  clock_gate u_gate (
    .clk    (clk),
    .enable (capture),
    .scan_en(scan_en),
    .gclk   (image_clk)
  );

  always_ff @(posedge image_clk) begin
    image <= image_hold;
  end

endmodule
