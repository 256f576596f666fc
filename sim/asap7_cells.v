// clock gate, from the statetable that read_liberty cannot build
// The latch is transparent while CLK is low and holds ENA | SE through the high phase.
`define ASAP7_ICG(name) \
module name (CLK, ENA, SE, GCLK); \
  input CLK; \
  input ENA; \
  input SE; \
  output GCLK; \
  reg IQ; \
  always @* \
    if (!CLK) IQ = ENA | SE; \
  assign GCLK = CLK & IQ; \
endmodule

// flop with asynchronous set and reset, QN only
// A set or reset that is already low when the run starts gives Verilator no edge, and the flop would keep its
// start value. The initial block applies that level once, after the start values have settled.
`define ASAP7_DFFASR(name) \
module name (CLK, D, RESETN, SETN, QN); \
  input CLK; \
  input D; \
  input RESETN; \
  input SETN; \
  output reg QN; \
  always @(posedge CLK or negedge RESETN or negedge SETN) \
    if (!SETN) QN <= 1'b0; \
    else if (!RESETN) QN <= 1'b1; \
    else QN <= !D; \
  initial begin \
    #0; \
    if (!SETN) QN <= 1'b0; \
    else if (!RESETN) QN <= 1'b1; \
  end \
endmodule

`define ASAP7_FLAVOR(suffix) \
`ASAP7_ICG(ICGx1_ASAP7_75t_``suffix) \
`ASAP7_ICG(ICGx2_ASAP7_75t_``suffix) \
`ASAP7_ICG(ICGx2p67DC_ASAP7_75t_``suffix) \
`ASAP7_ICG(ICGx3_ASAP7_75t_``suffix) \
`ASAP7_ICG(ICGx4_ASAP7_75t_``suffix) \
`ASAP7_ICG(ICGx4DC_ASAP7_75t_``suffix) \
`ASAP7_ICG(ICGx5_ASAP7_75t_``suffix) \
`ASAP7_ICG(ICGx5p33DC_ASAP7_75t_``suffix) \
`ASAP7_ICG(ICGx6p67DC_ASAP7_75t_``suffix) \
`ASAP7_ICG(ICGx8DC_ASAP7_75t_``suffix) \
`ASAP7_DFFASR(DFFASRHQNx1_ASAP7_75t_``suffix)

`ASAP7_FLAVOR(R)
`ASAP7_FLAVOR(L)
`ASAP7_FLAVOR(SL)

`undef ASAP7_FLAVOR
`undef ASAP7_DFFASR
`undef ASAP7_ICG
