// the kit's sequential models update in the active region, so in a zero-delay run a flop
// behind a clock gate can sample data that an ungated flop has already changed. these
// models keep the kit's pins and function but update with non-blocking assignments.
// a rise to X gives X unless the flop would keep its value.

`timescale 1ns/1ps

`define FLOP(name, out, captured) \
  always @(posedge CLK) begin \
    if (CLK === 1'b1) out <= captured; \
    else if (out !== captured) out <= 1'bx; \
  end

`define FLOP_QN(name) \
module name (QN, D, CLK); \
  output reg QN; \
  input D, CLK; \
  `FLOP(name, QN, ~D) \
endmodule

`define FLOP_Q(name) \
module name (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  `FLOP(name, Q, D) \
endmodule

`define SCAN_FLOP(name) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  wire captured = ~(SE ? SI : D); \
  `FLOP(name, QN, captured) \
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
// both controls low together gives X
module DFFASRHQNx1_ASAP7_75t_L (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or RESETN or SETN) begin
    if (RESETN === 1'b0 && SETN === 1'b0) QN <= 1'bx;
    else if (RESETN === 1'b0) QN <= 1'b1;
    else if (SETN === 1'b0) QN <= 1'b0;
    else if (RESETN !== 1'b1 && QN !== 1'b1) QN <= 1'bx;
    else if (SETN !== 1'b1 && QN !== 1'b0) QN <= 1'bx;
  end
  always @(posedge CLK) begin
    if (RESETN === 1'b1 && SETN === 1'b1) begin
      if (CLK === 1'b1) QN <= ~D;
      else if (QN !== ~D) QN <= 1'bx;
    end
  end
endmodule
