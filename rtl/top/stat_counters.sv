module stat_counters
  import lisp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [PIPES-1:0][EV_W-1:0] events,
  input  logic [PIPES-1:0]           punt_drop,
  input  logic [PIPES-1:0][3:0]      fifo_level,
  input  logic                       punt_sent,
  input  logic                       stat_req,
  input  status_addr_t               stat_addr,
  output logic                       stat_ack,
  output logic [31:0]                stat_data
);

  // counters
  logic [PIPES-1:0][ST_COUNT-1:0][31:0] pipe_value;
  logic [31:0]                          punts_sent;

  for (genvar k = 0; k < PIPES; k++) begin : g_pipe
    event_counter u_lookups (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .event_pulse(events[k][EV_LOOKUP]),
      .value      (pipe_value[k][ST_LOOKUPS])
    );

    event_counter u_encaps (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .event_pulse(events[k][EV_ENCAP]),
      .value      (pipe_value[k][ST_ENCAPS])
    );

    event_counter u_drops (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .event_pulse(events[k][EV_DROP]),
      .value      (pipe_value[k][ST_DROPS])
    );

    event_counter u_punts (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .event_pulse(events[k][EV_PUNT]),
      .value      (pipe_value[k][ST_PUNTS])
    );

    event_counter u_punt_drops (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .event_pulse(punt_drop[k]),
      .value      (pipe_value[k][ST_PUNT_DROPS])
    );

    event_counter u_upd_drops (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .event_pulse(events[k][EV_UPD_DROP]),
      .value      (pipe_value[k][ST_UPD_DROPS])
    );

    assign pipe_value[k][ST_FIFO_LEVEL] = {28'd0, fifo_level[k]};
  end

  event_counter u_punts_sent (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .event_pulse(punt_sent),
    .value      (punts_sent)
  );

  // status crossing, core side
  logic         req_sync;
  logic         capture;
  logic         busy;
  status_addr_t addr_q;

  sync_2ff u_req_sync (
    .clk(clk),
    .d  (stat_req),
    .q  (req_sync)
  );

  // a request still high when a core reset ends can be answered here, but only
  // after the apb side has failed the access on the synchronised reset
  assign capture = req_sync && !stat_ack && !busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      stat_ack <= 1'b0;
    end else begin
      busy <= capture;
      if (busy) begin
        stat_ack <= 1'b1;
      end else if (!req_sync) begin
        stat_ack <= 1'b0;
      end
    end
  end

  // held address in, held data out
  always_ff @(posedge clk) begin
    if (capture) begin
      addr_q <= stat_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (busy) begin
      stat_data <= addr_q.global_reg ? punts_sent : pipe_value[addr_q.pipe][addr_q.index];
    end
  end

endmodule
