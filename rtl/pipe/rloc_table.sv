module rloc_table
  import lisp_pkg::*;
(
  input  logic        gclk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_marker,
  input  logic        in_read,
  input  logic [7:0]  in_base,
  input  logic [2:0]  in_choice,
  input  logic [3:0]  bus_table,
  input  logic [7:0]  bus_row,
  input  logic [63:0] bus_word,
  output logic        out_valid,
  output logic [31:0] out_dst,
  output logic [31:0] out_src
);

  // rloc read or write
  logic        write;
  logic        ce;
  logic        we;
  logic [7:0]  addr;
  logic [63:0] rloc_data;

  // row of the chosen locator, modulo 256
  logic [7:0] row;

  assign row = in_base + 8'(in_choice);
  assign write = in_marker && bus_table == TBL_RLOC;
  assign ce = !scan_en && (write || (in_valid && in_read));
  assign we = !scan_en && write;
  assign addr = in_marker ? bus_row : row;

  sram_256x64 u_sram (
    .clk  (gclk),
    .ce   (ce),
    .we   (we),
    .addr (addr),
    .wdata(bus_word),
    .rdata(rloc_data)
  );

  logic valid_a;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_a <= in_valid;
      out_valid <= valid_a;
    end
  end

  always_ff @(posedge gclk) begin
    out_dst <= rloc_data[R_DST_HI:R_DST_LO];
    out_src <= rloc_data[R_SRC_HI:R_SRC_LO];
  end

endmodule
