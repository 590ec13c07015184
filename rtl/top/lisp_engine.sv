module lisp_engine
  import lisp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [PIPES-1:0]        desc_valid,
  output logic [PIPES-1:0]        desc_ready,
  input  logic [PIPES*DESC_W-1:0] desc_data,
  output logic [PIPES-1:0]        hdr_valid,
  input  logic [PIPES-1:0]        hdr_ready,
  output logic [PIPES*HDR_W-1:0]  hdr_data,
  input  logic                    upd_valid,
  output logic                    upd_ready,
  input  logic [UPD_W-1:0]        upd_data,
  output logic                    punt_valid,
  input  logic                    punt_ready,
  output logic [PUNT_W-1:0]       punt_data,
  input  logic [PT_W-1:0]         pt_in,
  output logic [PT_W-1:0]         pt_out,
  input  logic                    apb_clk,
  input  logic                    apb_rst_n,
  input  logic [11:0]             apb_addr,
  input  logic                    apb_sel,
  input  logic                    apb_enable,
  input  logic                    apb_write,
  input  logic [31:0]             apb_wdata,
  output logic [31:0]             apb_rdata,
  output logic                    apb_ready,
  output logic                    apb_slverr,
  input  logic                    scan_en,
  input  logic                    test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_W-1:0]       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_W-1:0]       scan_out
);

  // reset synchronisers
  logic rst_core_n;
  logic rst_apb_n;

  reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_core_n)
  );

  reset_sync u_apb_reset_sync (
    .clk      (apb_clk),
    .rst_n_in (apb_rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_apb_n)
  );

  // channel j sits above pipe 2j, channel 0 in the north region. The synchroniser
  // drives only the channels' reset stages and the APB side's crossing, so its
  // one register reaches the southern channel, and all core logic, north region
  // included, leaves reset at the same depth.
  logic [CHANNELS-1:0] channel_rst_n;
  logic                north_rst_n;

  assign north_rst_n = channel_rst_n[0];

  // apb registers and crossings
  logic         image_req;
  logic         image_ack;
  cfg_image_t   image_hold;
  cfg_image_t   image;
  logic         loaded;
  logic         stat_req;
  logic         stat_ack;
  status_addr_t stat_addr;
  logic [31:0]  stat_data;

  apb_regs u_apb_regs (
    .apb_clk   (apb_clk),
    .rst_n     (rst_apb_n),
    .scan_en   (scan_en),
    .core_rst_n(rst_core_n),
    .apb_addr  (apb_addr),
    .apb_sel   (apb_sel),
    .apb_enable(apb_enable),
    .apb_write (apb_write),
    .apb_wdata (apb_wdata),
    .apb_rdata (apb_rdata),
    .apb_ready (apb_ready),
    .apb_slverr(apb_slverr),
    .image_req (image_req),
    .image_hold(image_hold),
    .image_ack (image_ack),
    .stat_req  (stat_req),
    .stat_addr (stat_addr),
    .stat_ack  (stat_ack),
    .stat_data (stat_data)
  );

  cfg_image u_cfg_image (
    .clk       (clk),
    .rst_n     (north_rst_n),
    .scan_en   (scan_en),
    .image_req (image_req),
    .image_hold(image_hold),
    .image_ack (image_ack),
    .image     (image),
    .loaded    (loaded)
  );

  // returns at the north edge of the trunk
  logic [PIPES-1:0]                  north_punt_valid;
  logic [PIPES-1:0][PUNT_KEEP_W-1:0] north_punt_data;
  logic [PIPES-1:0][EV_W-1:0]        north_events;
  logic [PIPES-1:0]                  credit_return;
  logic [PIPES-1:0]                  punt_drop;
  logic [PIPES-1:0][3:0]             fifo_level;
  logic                              punt_sent;

  stat_counters u_stat_counters (
    .clk       (clk),
    .rst_n     (north_rst_n),
    .scan_en   (scan_en),
    .events    (north_events),
    .punt_drop (punt_drop),
    .fifo_level(fifo_level),
    .punt_sent (punt_sent),
    .stat_req  (stat_req),
    .stat_addr (stat_addr),
    .stat_ack  (stat_ack),
    .stat_data (stat_data)
  );

  punt_path u_punt_path (
    .clk          (clk),
    .rst_n        (north_rst_n),
    .scan_en      (scan_en),
    .loaded       (loaded),
    .punt_enable  (loaded && image.enable[PUNT_ENABLE]),
    .global_bucket(image.global_bucket),
    .pipe_bucket  (image.pipe_bucket),
    .record_valid (north_punt_valid),
    .record_data  (north_punt_data),
    .record_drop  (punt_drop),
    .fifo_level   (fifo_level),
    .punt_valid   (punt_valid),
    .punt_ready   (punt_ready),
    .punt_data    (punt_data),
    .punt_sent    (punt_sent)
  );

  // update broadcast, registered in the north region and every second channel
  logic             bcast_valid [CHANNELS];
  logic [UPD_W-1:0] bcast_data [CHANNELS];
  logic [15:0]      bcast_udp_dport [CHANNELS];
  logic [7:0]       bcast_ttl [CHANNELS];

  update_path u_update_path (
    .clk          (clk),
    .rst_n        (north_rst_n),
    .loaded       (loaded),
    .upd_valid    (upd_valid),
    .upd_data     (upd_data),
    .upd_ready    (upd_ready),
    .credit_return(credit_return),
    .send_valid   (bcast_valid[0]),
    .send_data    (bcast_data[0])
  );

  assign bcast_udp_dport[0] = image.udp_dport;
  assign bcast_ttl[0] = image.ttl;

  // every channel resets its own registers and its two pipes
  for (genvar j = 0; j < CHANNELS; j++) begin : g_channel
    reset_stage u_reset (
      .clk      (clk),
      .rst_n_in (rst_core_n),
      .test_mode(test_mode),
      .rst_n_out(channel_rst_n[j])
    );

    if (j > 0) begin : g_stage
      update_stage u_broadcast (
        .clk          (clk),
        .rst_n        (channel_rst_n[j]),
        .valid_in     (bcast_valid[j-1]),
        .data_in      (bcast_data[j-1]),
        .udp_dport_in (bcast_udp_dport[j-1]),
        .ttl_in       (bcast_ttl[j-1]),
        .valid_out    (bcast_valid[j]),
        .data_out     (bcast_data[j]),
        .udp_dport_out(bcast_udp_dport[j]),
        .ttl_out      (bcast_ttl[j])
      );
    end
  end

  // pipes, each with its own trunk slices up to the north region
  for (genvar k = 0; k < PIPES; k++) begin : g_pipe
    localparam int HOPS = k / 2 + 1;

    logic                   enable_chain [HOPS+1];
    logic                   punt_valid_chain [HOPS+1];
    logic [PUNT_KEEP_W-1:0] punt_data_chain [HOPS+1];
    logic [EV_W-1:0]        events_chain [HOPS+1];
    /* verilator lint_off UNUSEDSIGNAL */
    logic [PUNT_W-1:0]      punt_record;
    /* verilator lint_on UNUSEDSIGNAL */

    assign enable_chain[0] = loaded && image.enable[k];

    // slice s sits in channel s
    for (genvar s = 0; s < HOPS; s++) begin : g_hop
      channel_slice u_slice (
        .clk           (clk),
        .rst_n         (channel_rst_n[s]),
        .enable_in     (enable_chain[s]),
        .enable_out    (enable_chain[s+1]),
        .punt_valid_in (punt_valid_chain[s+1]),
        .punt_data_in  (punt_data_chain[s+1]),
        .events_in     (events_chain[s+1]),
        .punt_valid_out(punt_valid_chain[s]),
        .punt_data_out (punt_data_chain[s]),
        .events_out    (events_chain[s])
      );
    end

    // bits 58:56 of a punt record are zero
    assign punt_data_chain[HOPS] = {punt_record[PUNT_W-1:P_IID_HI+4], punt_record[P_IID_HI:0]};

    assign north_punt_valid[k] = punt_valid_chain[0];
    assign north_punt_data[k] = punt_data_chain[0];
    assign north_events[k] = events_chain[0];
    assign credit_return[k] = events_chain[0][EV_CREDIT];

    lisp_pipe u_pipe (
      .clk          (clk),
      .rst_n        (channel_rst_n[k/2]),
      .desc_valid   (desc_valid[k]),
      .desc_ready   (desc_ready[k]),
      .desc_data    (desc_data[DESC_W*k +: DESC_W]),
      .hdr_valid    (hdr_valid[k]),
      .hdr_ready    (hdr_ready[k]),
      .hdr_data     (hdr_data[HDR_W*k +: HDR_W]),
      .upd_valid    (bcast_valid[k/2]),
      .upd_data     (bcast_data[k/2]),
      .upd_credit   (events_chain[HOPS][EV_CREDIT]),
      .punt_valid   (punt_valid_chain[HOPS]),
      .punt_data    (punt_record),
      .cfg_udp_dport(bcast_udp_dport[k/2]),
      .cfg_ttl      (bcast_ttl[k/2]),
      .cfg_enable   (enable_chain[HOPS]),
      .stat_lookup  (events_chain[HOPS][EV_LOOKUP]),
      .stat_encap   (events_chain[HOPS][EV_ENCAP]),
      .stat_drop    (events_chain[HOPS][EV_DROP]),
      .stat_punt    (events_chain[HOPS][EV_PUNT]),
      .stat_upd_drop(events_chain[HOPS][EV_UPD_DROP]),
      .pipe_id      (3'(k)),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .scan_in      (scan_in[PIPE_SCAN_W*k +: PIPE_SCAN_W]),
      .scan_out     (scan_out[PIPE_SCAN_W*k +: PIPE_SCAN_W])
    );
  end

  // the top's own chains are stitched by the flow
  assign scan_out[SCAN_W-1:PIPES*PIPE_SCAN_W] = '0;

  // pass-through, one stage in the north region and one in the south region
  logic [PT_W-1:0] pt_north;

  pt_stage u_pt_north (
    .clk(clk),
    .d  (pt_in),
    .q  (pt_north)
  );

  pt_stage u_pt_south (
    .clk(clk),
    .d  (pt_north),
    .q  (pt_out)
  );

endmodule
