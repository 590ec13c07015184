module map_cache
  import lisp_pkg::*;
(
  input  logic         gclk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_marker,
  input  logic         in_hit,
  input  logic         in_leaf,
  input  logic [8:0]   in_entry,
  input  logic [3:0]   bus_table,
  input  logic [7:0]   bus_row,
  input  logic [127:0] bus_word,
  output logic         out_valid,
  output logic         out_marker,
  output logic [1:0]   out_action,
  output logic [1:0]   out_reason,
  output logic [7:0]   out_set,
  output logic [7:0]   out_lsb
);

  // row read or write
  logic         write;
  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [127:0] row_data;

  assign write = in_marker && bus_table == TBL_MAP;
  assign ce = !scan_en && (write || (in_valid && in_leaf));
  assign we = !scan_en && write;
  assign addr = in_marker ? bus_row : in_entry[8:1];

  sram_256x128 u_sram (
    .clk  (gclk),
    .ce   (ce),
    .we   (we),
    .addr (addr),
    .wdata(bus_word),
    .rdata(row_data)
  );

  // stage a
  logic valid_a;
  logic marker_a;
  logic hit_a;
  logic leaf_a;
  logic half_a;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      marker_a <= 1'b0;
    end else begin
      valid_a <= in_valid;
      marker_a <= in_marker;
    end
  end

  always_ff @(posedge gclk) begin
    hit_a <= in_hit;
    leaf_a <= in_leaf;
    half_a <= in_entry[0];
  end

  // entry select and action
  logic [63:0] entry;
  logic [1:0]  action;
  logic [1:0]  reason;

  assign entry = half_a ? row_data[127:64] : row_data[63:0];

  always_comb begin
    if (!hit_a) begin
      action = ACT_PUNT;
      reason = PUNT_NO_IID;
    end else if (!leaf_a || !entry[M_VALID]) begin
      action = ACT_PUNT;
      reason = PUNT_MISS;
    end else if (entry[M_ACTION_HI:M_ACTION_LO] == MAP_ENCAP) begin
      action = ACT_ENCAP;
      reason = 2'd0;
    end else if (entry[M_ACTION_HI:M_ACTION_LO] == MAP_DROP) begin
      action = ACT_DROP;
      reason = 2'd0;
    end else begin
      action = ACT_PUNT;
      reason = PUNT_NEGATIVE;
    end
  end

  // stage b
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_marker <= 1'b0;
    end else begin
      out_valid <= valid_a;
      out_marker <= marker_a;
    end
  end

  always_ff @(posedge gclk) begin
    out_action <= action;
    out_reason <= reason;
    out_set <= entry[M_SET_HI:M_SET_LO];
    out_lsb <= entry[M_LSB_HI:M_LSB_LO];
  end

endmodule
