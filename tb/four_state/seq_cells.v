// The kit's sequential models update their outputs in the active region, so in a
// zero-delay run a flop behind a clock gate can sample data that a flop on the
// ungated clock has already changed. These models update with non-blocking
// assignments instead, and keep the kit's pin order and function.
// An edge that is only possibly rising (from or to X) leaves the output as it is
// when the captured value would not change it, and sets X otherwise.

`timescale 1ns/1ps

`define RISING(clock, last) ((last) === 1'b0 && (clock) === 1'b1)
`define MAYBE_RISING(clock, last) ((last) !== 1'b1 && (clock) !== 1'b0 && !`RISING(clock, last))

`define FLOP_QN(name) \
module name (QN, D, CLK); \
  output reg QN; \
  input D, CLK; \
  reg last = 1'b0; \
  always @(CLK) begin \
    if (`RISING(CLK, last)) QN <= ~D; \
    else if (`MAYBE_RISING(CLK, last) && QN !== ~D) QN <= 1'bx; \
    last = CLK; \
  end \
endmodule

`define FLOP_Q(name) \
module name (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  reg last = 1'b0; \
  always @(CLK) begin \
    if (`RISING(CLK, last)) Q <= D; \
    else if (`MAYBE_RISING(CLK, last) && Q !== D) Q <= 1'bx; \
    last = CLK; \
  end \
endmodule

`define SCAN_FLOP(name) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  reg last = 1'b0; \
  wire captured = ~(SE ? SI : D); \
  always @(CLK) begin \
    if (`RISING(CLK, last)) QN <= captured; \
    else if (`MAYBE_RISING(CLK, last) && QN !== captured) QN <= 1'bx; \
    last = CLK; \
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

`FLOP_QN(DFFHQNx1_ASAP7_75t_L)
`FLOP_QN(DFFHQNx2_ASAP7_75t_L)
`FLOP_QN(DFFHQNx3_ASAP7_75t_L)
`FLOP_Q(DFFHQx4_ASAP7_75t_L)
`SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`CLOCK_GATE(ICGx1_ASAP7_75t_L)
`CLOCK_GATE(ICGx2_ASAP7_75t_L)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx3_ASAP7_75t_L)
`CLOCK_GATE(ICGx4_ASAP7_75t_L)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx5_ASAP7_75t_L)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_L)

// reset synchroniser flop
// both controls low at once gives X, as the kit does not define that state
module DFFASRHQNx1_ASAP7_75t_L (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  reg last = 1'b0;
  always @(CLK or RESETN or SETN) begin
    if (RESETN === 1'b0 && SETN === 1'b0) QN <= 1'bx;
    else if (RESETN === 1'b0) QN <= 1'b1;
    else if (SETN === 1'b0) QN <= 1'b0;
    else if (RESETN !== 1'b1 && QN !== 1'b1) QN <= 1'bx;
    else if (SETN !== 1'b1 && QN !== 1'b0) QN <= 1'bx;
    else if (RESETN === 1'b1 && SETN === 1'b1) begin
      if (`RISING(CLK, last)) QN <= ~D;
      else if (`MAYBE_RISING(CLK, last) && QN !== ~D) QN <= 1'bx;
    end
    last = CLK;
  end
endmodule
