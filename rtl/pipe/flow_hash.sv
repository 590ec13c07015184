module flow_hash (
  input  logic         gclk,
  input  logic [103:0] tuple,
  output logic [31:0]  hash
);

  localparam logic [31:0] POLY = 32'h04C11DB7;
  localparam int FIRST = 56;
  localparam int TAIL = 48;
  localparam int SECOND = TAIL + 32;

  function automatic logic [31:0] crc_serial(input logic [31:0] state, input logic [79:0] data, input int count);
    logic [31:0] crc;
    crc = state;
    for (int i = count - 1; i >= 0; i--) begin
      if (crc[31] ^ data[i]) begin
        crc = {crc[30:0], 1'b0} ^ POLY;
      end else begin
        crc = {crc[30:0], 1'b0};
      end
    end
    return crc;
  endfunction

  // each output bit as the parity of a fixed set of input bits, so that
  // synthesis builds balanced xor trees and not the serial chain
  function automatic logic [31:0][FIRST-1:0] first_masks();
    logic [31:0][FIRST-1:0] masks;
    logic [31:0] column;
    for (int i = 0; i < FIRST; i++) begin
      column = crc_serial(32'h0, 80'(1) << i, FIRST);
      for (int j = 0; j < 32; j++) begin
        masks[j][i] = column[j];
      end
    end
    return masks;
  endfunction

  function automatic logic [31:0][SECOND-1:0] second_masks();
    logic [31:0][SECOND-1:0] masks;
    logic [31:0] column;
    for (int i = 0; i < SECOND; i++) begin
      if (i < TAIL) begin
        column = crc_serial(32'h0, 80'(1) << i, TAIL);
      end else begin
        column = crc_serial(32'(1) << (i - TAIL), 80'h0, TAIL);
      end
      for (int j = 0; j < 32; j++) begin
        masks[j][i] = column[j];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][FIRST-1:0] FIRST_MASK = first_masks();
  localparam logic [31:0] FIRST_INIT = crc_serial(32'hFFFFFFFF, 80'h0, FIRST);
  localparam logic [31:0][SECOND-1:0] SECOND_MASK = second_masks();

  // first seven bytes
  logic [31:0]     partial;
  logic [TAIL-1:0] tail;

  always_ff @(posedge gclk) begin
    for (int j = 0; j < 32; j++) begin
      partial[j] <= ^(tuple[103:TAIL] & FIRST_MASK[j]) ^ FIRST_INIT[j];
    end
    tail <= tuple[TAIL-1:0];
  end

  // last six bytes
  always_ff @(posedge gclk) begin
    for (int j = 0; j < 32; j++) begin
      hash[j] <= ^({partial, tail} & SECOND_MASK[j]);
    end
  end

endmodule
