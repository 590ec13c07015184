module punt_path
  import lisp_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              loaded,
  input  logic                              punt_enable,
  input  bucket_t                           global_bucket,
  input  bucket_t [PIPES-1:0]               pipe_bucket,
  input  logic [PIPES-1:0]                  record_valid,
  input  logic [PIPES-1:0][PUNT_KEEP_W-1:0] record_data,
  output logic [PIPES-1:0]                  record_drop,
  output logic [PIPES-1:0][3:0]             fifo_level,
  output logic                              punt_valid,
  input  logic                              punt_ready,
  output logic [PUNT_W-1:0]                 punt_data,
  output logic                              punt_sent
);

  logic                              bucket_rst_n;
  logic [PIPES-1:0]                  policer_pass;
  logic [PIPES-1:0]                  push;
  logic [PIPES-1:0]                  pop;
  logic [PIPES-1:0]                  full;
  logic [PIPES-1:0]                  occupied;
  logic [PIPES-1:0][PUNT_KEEP_W-1:0] head;

  // the image has no reset, so the buckets stay clear until it is loaded
  assign bucket_rst_n = rst_n && loaded;

  // policers and fifos
  for (genvar k = 0; k < PIPES; k++) begin : g_pipe
    token_bucket u_policer (
      .clk    (clk),
      .rst_n  (bucket_rst_n),
      .setting(pipe_bucket[k]),
      .request(record_valid[k]),
      .pass   (policer_pass[k])
    );

    assign push[k] = policer_pass[k] && !full[k];
    assign record_drop[k] = record_valid[k] && !push[k];

    punt_fifo u_fifo (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .push     (push[k]),
      .push_data(record_data[k]),
      .pop      (pop[k]),
      .head     (head[k]),
      .full     (full[k]),
      .occupied (occupied[k]),
      .level    (fifo_level[k])
    );
  end

  // round-robin arbiter. The pointer is held as the mask of the pipes at and
  // after it, so no decoder stands between its register and the grant.
  logic [PIPES-1:0]       pointer_mask;
  logic [PIPES-1:0]       from_pointer;
  logic [PIPES-1:0]       candidates;
  logic [PIPES-1:0]       grant;
  logic [2:0]             grant_index;
  logic [PUNT_KEEP_W-1:0] granted_record;
  logic                   room;
  logic                   shaper_request;
  logic                   fire;
  logic                   spare_valid;

  assign from_pointer = occupied & pointer_mask;
  assign candidates = (from_pointer != 8'd0) ? from_pointer : occupied;
  assign grant = candidates & (~candidates + 8'd1);

  always_comb begin
    grant_index = 3'd0;
    granted_record = '0;
    for (int k = 0; k < PIPES; k++) begin
      grant_index = grant_index | ({3{grant[k]}} & 3'(k));
      granted_record = granted_record | ({PUNT_KEEP_W{grant[k]}} & head[k]);
    end
  end

  // global shaper, which delays a grant and never drops.
  // room comes from the output queue's own state, so punt_ready never reaches the arbiter
  assign room = !spare_valid;
  assign shaper_request = (occupied != 8'd0) && punt_enable && room;

  token_bucket u_shaper (
    .clk    (clk),
    .rst_n  (bucket_rst_n),
    .setting(global_bucket),
    .request(shaper_request),
    .pass   (fire)
  );

  assign pop = grant & {PIPES{fire}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_mask <= 8'hFF;
    end else if (fire) begin
      pointer_mask <= (grant_index == 3'd7) ? 8'hFF : 8'hFE << grant_index;
    end
  end

  // cpu port, a two-entry queue: the output register and a spare behind it
  logic [PUNT_KEEP_W-1:0] out_record;
  logic [PUNT_KEEP_W-1:0] spare_record;
  logic                   take;

  assign take = punt_valid && punt_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      punt_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (take) begin
        punt_valid <= spare_valid || fire;
        spare_valid <= 1'b0;
      end else if (fire) begin
        punt_valid <= 1'b1;
        spare_valid <= punt_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      out_record <= spare_valid ? spare_record : granted_record;
    end else if (fire && !punt_valid) begin
      out_record <= granted_record;
    end
  end

  always_ff @(posedge clk) begin
    if (fire && punt_valid && !take) begin
      spare_record <= granted_record;
    end
  end

  assign punt_data = {out_record[PUNT_KEEP_W-1:P_IID_HI+1], 3'b000, out_record[P_IID_HI:0]};
  assign punt_sent = punt_valid && punt_ready;

endmodule
