module apb_regs
  import lisp_pkg::*;
(
  input  logic         apb_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         core_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  apb_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,
  output logic         image_req,
  output cfg_image_t   image_hold,
  input  logic         image_ack,
  output logic         stat_req,
  output status_addr_t stat_addr,
  input  logic         stat_ack,
  input  logic [31:0]  stat_data
);

  typedef enum logic [1:0] {
    IDLE,
    IMAGE,
    WRITE,
    STATUS
  } state_t;

  // synchronisers from clk
  logic core_up;
  logic image_ack_sync;
  logic stat_ack_sync;

  sync_2ff u_core_sync (
    .clk(apb_clk),
    .d  (core_rst_n),
    .q  (core_up)
  );

  sync_2ff u_image_ack_sync (
    .clk(apb_clk),
    .d  (image_ack),
    .q  (image_ack_sync)
  );

  sync_2ff u_stat_ack_sync (
    .clk(apb_clk),
    .d  (stat_ack),
    .q  (stat_ack_sync)
  );

  // address decode
  logic [9:0]   word;
  logic         hit_id;
  logic         hit_enable;
  logic         hit_dport;
  logic         hit_ttl;
  logic         hit_global;
  logic         hit_pipe;
  logic         hit_config;
  logic         hit_counter;
  logic         hit_punts_sent;
  logic         hit_status;
  logic [2:0]   bucket_index;
  status_addr_t status_addr;

  assign word = apb_addr[11:2];
  assign hit_id = word == A_ID[11:2];
  assign hit_enable = word == A_ENABLE[11:2];
  assign hit_dport = word == A_UDP_DPORT[11:2];
  assign hit_ttl = word == A_OUTER_TTL[11:2];
  assign hit_global = word == A_GLOBAL_BUCKET[11:2];
  assign hit_pipe = word[9:3] == A_PIPE_BUCKET[11:5];
  assign hit_config = hit_enable || hit_dport || hit_ttl || hit_global || hit_pipe;
  assign hit_counter = (word[9:6] == A_STATUS[11:8]) && (word[2:0] < 3'(ST_COUNT));
  assign hit_punts_sent = word == A_PUNTS_SENT[11:2];
  assign hit_status = hit_counter || hit_punts_sent;
  assign bucket_index = word[2:0];
  assign status_addr = '{global_reg: hit_punts_sent, pipe: word[5:3], index: word[2:0]};

  // configuration registers
  cfg_image_t config_q;
  cfg_image_t config_written;
  logic [31:0] local_value;

  always_comb begin
    config_written = config_q;
    if (hit_enable) begin
      config_written.enable = apb_wdata[8:0];
    end
    if (hit_dport) begin
      config_written.udp_dport = apb_wdata[15:0];
    end
    if (hit_ttl) begin
      config_written.ttl = apb_wdata[7:0];
    end
    if (hit_global) begin
      config_written.global_bucket = apb_wdata;
    end
    if (hit_pipe) begin
      config_written.pipe_bucket[bucket_index] = apb_wdata;
    end
  end

  always_comb begin
    local_value = 32'd0;
    if (hit_id) begin
      local_value = ID_VALUE;
    end
    if (hit_enable) begin
      local_value = {23'd0, config_q.enable};
    end
    if (hit_dport) begin
      local_value = {16'd0, config_q.udp_dport};
    end
    if (hit_ttl) begin
      local_value = {24'd0, config_q.ttl};
    end
    if (hit_global) begin
      local_value = config_q.global_bucket;
    end
    if (hit_pipe) begin
      local_value = config_q.pipe_bucket[bucket_index];
    end
  end

  // access control
  state_t state;
  logic   pending;
  logic   core_down;
  logic   decide;
  logic   local_read;
  logic   refused;
  logic   launch_image;
  logic   launch_write;
  logic   launch_status;
  logic   write_done;
  logic   status_done;
  logic   abort;
  logic   respond;
  logic   respond_error;

  assign core_down = !core_up;
  assign decide = apb_sel && apb_enable && !apb_ready && (state == IDLE);
  assign local_read = !apb_write && (hit_id || hit_config);
  assign refused = !(hit_id || hit_config || hit_status) || (apb_write && !hit_config);

  // every access waits for a pending image unless the core is in reset
  assign launch_image = (state == IDLE) && pending && !core_down && !image_ack_sync;
  assign launch_write = decide && !core_down && !pending && !refused && apb_write && !image_ack_sync;
  assign launch_status = decide && !core_down && !pending && !refused && !local_read && !apb_write && !stat_ack_sync;
  assign write_done = (state == WRITE) && !core_down && image_ack_sync;
  assign status_done = (state == STATUS) && !core_down && stat_ack_sync;
  assign abort = ((state == WRITE) || (state == STATUS)) && core_down;

  always_comb begin
    respond = 1'b0;
    respond_error = 1'b0;
    if (decide && core_down) begin
      respond = 1'b1;
      respond_error = !local_read;
    end else if (decide && !pending && (refused || local_read)) begin
      respond = 1'b1;
      respond_error = refused;
    end else if (write_done || status_done) begin
      respond = 1'b1;
    end else if (abort) begin
      respond = 1'b1;
      respond_error = 1'b1;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pending <= 1'b1;
      image_req <= 1'b0;
      stat_req <= 1'b0;
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      config_q <= '{enable: ENABLE_RESET, udp_dport: UDP_DPORT_RESET, ttl: OUTER_TTL_RESET, default: '0};
    end else begin
      apb_ready <= respond;
      apb_slverr <= respond_error;
      if (core_down) begin
        pending <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (launch_image) begin
            image_req <= 1'b1;
            state <= IMAGE;
          end else if (launch_write) begin
            image_req <= 1'b1;
            state <= WRITE;
          end else if (launch_status) begin
            stat_req <= 1'b1;
            state <= STATUS;
          end
        end
        IMAGE, WRITE: begin
          if (core_down || image_ack_sync) begin
            image_req <= 1'b0;
            state <= IDLE;
          end
          if (!core_down && image_ack_sync) begin
            pending <= 1'b0;
          end
          if (write_done) begin
            config_q <= image_hold;
          end
        end
        default: begin
          if (core_down || stat_ack_sync) begin
            stat_req <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // held data towards clk
  logic hold_clk;

  clock_gate u_hold_gate (
    .clk    (apb_clk),
    .enable (launch_image || launch_write),
    .scan_en(scan_en),
    .gclk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    image_hold <= launch_write ? config_written : config_q;
  end

  always_ff @(posedge apb_clk) begin
    if (launch_status) begin
      stat_addr <= status_addr;
    end
  end

  // read data; status data is qualified by the synchronised acknowledge
  always_ff @(posedge apb_clk) begin
    if (status_done) begin
      apb_rdata <= stat_data;
    end else if (respond) begin
      apb_rdata <= (local_read && !respond_error) ? local_value : 32'd0;
    end
  end

endmodule
