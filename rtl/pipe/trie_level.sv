module trie_level
  import lisp_pkg::*;
#(
  parameter int LEVEL = 0,
  parameter bit LAST = 1'b0
) (
  input  logic         gclk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_marker,
  input  logic         in_walk,
  input  logic [5:0]   in_row,
  input  logic         in_leaf,
  input  logic [8:0]   in_entry,
  input  logic [3:0]   nibble,
  input  logic [3:0]   bus_table,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   bus_row,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0] bus_data,
  output logic         out_valid,
  output logic         out_marker,
  output logic         out_walk,
  output logic [5:0]   out_row,
  output logic         out_leaf,
  output logic [8:0]   out_entry
);

  localparam logic [3:0] TABLE = TBL_TRIE0 + 4'(LEVEL);

  // row read or write
  logic         write;
  logic         ce;
  logic         we;
  logic [5:0]   addr;
  logic [255:0] row_data;

  assign write = in_marker && bus_table == TABLE;
  assign ce = !scan_en && (write || (in_valid && in_walk));
  assign we = !scan_en && write;
  assign addr = in_marker ? bus_row[5:0] : in_row;

  sram_64x256 u_sram (
    .clk  (gclk),
    .ce   (ce),
    .we   (we),
    .addr (addr),
    .wdata(bus_data),
    .rdata(row_data)
  );

  // stage a, beside the read
  logic       valid_a;
  logic       marker_a;
  logic       walk_a;
  logic       leaf_a;
  logic [8:0] entry_a;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      marker_a <= 1'b0;
      walk_a <= 1'b0;
    end else begin
      valid_a <= in_valid;
      marker_a <= in_marker;
      walk_a <= in_valid && in_walk;
    end
  end

  always_ff @(posedge gclk) begin
    leaf_a <= in_leaf;
    entry_a <= in_entry;
  end

  // stage b, slot taken straight from the read data
  logic        valid_b;
  logic        walk_b;
  logic        leaf_b;
  logic [8:0]  entry_b;
  logic [1:0]  kind;
  logic [8:0]  pointer;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      valid_b <= 1'b0;
      out_marker <= 1'b0;
      walk_b <= 1'b0;
    end else begin
      valid_b <= valid_a;
      out_marker <= marker_a;
      walk_b <= walk_a;
    end
  end

  always_ff @(posedge gclk) begin
    leaf_b <= leaf_a;
    entry_b <= entry_a;
    kind <= row_data[16*nibble+S_KIND_LO +: S_KIND_HI-S_KIND_LO+1];
    pointer <= row_data[16*nibble +: 9];
  end

  // slot decode, bits 13:9 are not used
  assign out_valid = valid_b;
  assign out_walk = walk_b && kind == SLOT_CHILD && !LAST;
  assign out_row = pointer[S_CHILD_HI:S_CHILD_LO];
  assign out_leaf = walk_b ? kind == SLOT_LEAF : leaf_b;
  assign out_entry = walk_b ? pointer[S_ENTRY_HI:S_ENTRY_LO] : entry_b;

endmodule
