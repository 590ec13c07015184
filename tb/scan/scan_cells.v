// the kit's sequential models update in the active region, so a flop behind a clock gate can take the shift data
// that an ungated neighbour has already replaced. these models keep the kit's pins and update with non-blocking
// assignments. a clock edge from or to X makes the output X unless it would keep its value.

`timescale 1ns/1ps

`define SCAN_FLOP(name) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  wire captured = ~(SE ? SI : D); \
  always @(posedge CLK) begin \
    if (CLK === 1'b1) QN <= captured; \
    else if (QN !== captured) QN <= 1'bx; \
  end \
endmodule

`define PLAIN_FLOP(name) \
module name (QN, D, CLK); \
  output reg QN; \
  input D, CLK; \
  always @(posedge CLK) begin \
    if (CLK === 1'b1) QN <= ~D; \
    else if (QN !== ~D) QN <= 1'bx; \
  end \
endmodule

`define CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg state; \
  always @(CLK or ENA or SE) begin \
    if (CLK === 1'b0) state = ENA | SE; \
    else if (CLK !== 1'b1 && state !== (ENA | SE)) state = 1'bx; \
  end \
  assign GCLK = CLK & state; \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`PLAIN_FLOP(DFFHQNx1_ASAP7_75t_L)
`PLAIN_FLOP(DFFHQNx2_ASAP7_75t_L)
`PLAIN_FLOP(DFFHQNx3_ASAP7_75t_L)
`PLAIN_FLOP(DFFHQNx1_ASAP7_75t_R)
`PLAIN_FLOP(DFFHQNx2_ASAP7_75t_R)
`PLAIN_FLOP(DFFHQNx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx1_ASAP7_75t_L)
`CLOCK_GATE(ICGx2_ASAP7_75t_L)
`CLOCK_GATE(ICGx3_ASAP7_75t_L)
`CLOCK_GATE(ICGx4_ASAP7_75t_L)
`CLOCK_GATE(ICGx5_ASAP7_75t_L)
`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
