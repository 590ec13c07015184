module loc_select
  import lisp_pkg::*;
(
  input  logic        gclk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_marker,
  input  logic [1:0]  in_action,
  input  logic [7:0]  in_set,
  input  logic [5:0]  hash,
  input  logic [3:0]  bus_table,
  input  logic [7:0]  bus_row,
  input  logic [63:0] bus_word,
  output logic        out_valid,
  output logic        out_marker,
  output logic        out_read,
  output logic [7:0]  out_base,
  output logic [2:0]  out_choice
);

  // set read or write
  logic        write;
  logic        read;
  logic        ce;
  logic        we;
  logic [7:0]  addr;
  logic [63:0] set_data;

  assign write = in_marker && bus_table == TBL_LOCSET;
  assign read = in_valid && in_action == ACT_ENCAP;
  assign ce = !scan_en && (write || read);
  assign we = !scan_en && write;
  assign addr = in_marker ? bus_row : in_set;

  sram_256x64 u_sram (
    .clk  (gclk),
    .ce   (ce),
    .we   (we),
    .addr (addr),
    .wdata(bus_word),
    .rdata(set_data)
  );

  // stage a
  logic valid_a;
  logic marker_a;
  logic read_a;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      marker_a <= 1'b0;
      read_a <= 1'b0;
    end else begin
      valid_a <= in_valid;
      marker_a <= in_marker;
      read_a <= read;
    end
  end

  // weighted choice: the lowest locator whose bound covers the hash
  logic [2:0] last;
  logic [7:0] base;
  logic [7:0] covers;
  logic [2:0] choice;

  assign last = set_data[L_LAST_HI:L_LAST_LO];
  assign base = set_data[L_BASE_HI:L_BASE_LO];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      covers[i] = hash <= set_data[6*i +: 6] && 3'(i) <= last;
    end
  end

  always_comb begin
    choice = last;
    for (int i = 7; i >= 0; i--) begin
      if (covers[i]) begin
        choice = 3'(i);
      end
    end
  end

  // stage b
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_marker <= 1'b0;
      out_read <= 1'b0;
    end else begin
      out_valid <= valid_a;
      out_marker <= marker_a;
      out_read <= read_a;
    end
  end

  // the rloc row, base plus choice, is added at the rloc read
  always_ff @(posedge gclk) begin
    out_base <= base;
    out_choice <= choice;
  end

endmodule
