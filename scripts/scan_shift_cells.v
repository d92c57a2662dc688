// Sequential cell models for the scan shift run

`timescale 1ns / 1ps

// Delay each flop output by 50 ps in an event-driven simulator. Without it, a bit is lost where the
// launching clock passes fewer buffers than the capturing clock, depending on event order.
// Leave Verilator without the delay, because it settles the clock tree before any flop and commits
// all flops together, and a timed event per flop and edge would cost most of its speed.
`ifdef VERILATOR
`define CLOCK_TO_Q
`else
`define CLOCK_TO_Q #0.05
`endif

`define SCAN_FLOP(name, edge) \
module name (CLK, D, SE, SI, QN); \
  input CLK, D, SE, SI; \
  output reg QN; \
  always @(edge CLK) QN <= `CLOCK_TO_Q ~(SE ? SI : D); \
endmodule

`define PLAIN_FLOP_QN(name, edge) \
module name (CLK, D, QN); \
  input CLK, D; \
  output reg QN; \
  always @(edge CLK) QN <= `CLOCK_TO_Q ~D; \
endmodule

`define PLAIN_FLOP_Q(name, edge) \
module name (CLK, D, Q); \
  input CLK, D; \
  output reg Q; \
  always @(edge CLK) Q <= `CLOCK_TO_Q D; \
endmodule

`define RESET_FLOP(name) \
module name (CLK, D, RESETN, SETN, QN); \
  input CLK, D, RESETN, SETN; \
  output reg QN; \
  always @(posedge CLK or negedge RESETN or negedge SETN) \
    if (!RESETN) QN <= `CLOCK_TO_Q 1'b1; \
    else if (!SETN) QN <= `CLOCK_TO_Q 1'b0; \
    else QN <= `CLOCK_TO_Q ~D; \
endmodule

// Latches open while CLK is high (DHL) or low (DLL)
`define LATCH(name, open) \
module name (CLK, D, Q); \
  input CLK, D; \
  output reg Q; \
  always @(CLK or D) if (CLK == open) Q <= `CLOCK_TO_Q D; \
endmodule

// Clock gate with the enable latched while CLK is low
`define CLOCK_GATE(name) \
module name (CLK, ENA, SE, GCLK); \
  input CLK, ENA, SE; \
  output GCLK; \
  reg enable; \
  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`define CELLS(vt) \
`SCAN_FLOP(SDFHx1_ASAP7_75t_``vt, posedge) \
`SCAN_FLOP(SDFHx2_ASAP7_75t_``vt, posedge) \
`SCAN_FLOP(SDFHx3_ASAP7_75t_``vt, posedge) \
`SCAN_FLOP(SDFHx4_ASAP7_75t_``vt, posedge) \
`SCAN_FLOP(SDFLx1_ASAP7_75t_``vt, negedge) \
`SCAN_FLOP(SDFLx2_ASAP7_75t_``vt, negedge) \
`SCAN_FLOP(SDFLx3_ASAP7_75t_``vt, negedge) \
`SCAN_FLOP(SDFLx4_ASAP7_75t_``vt, negedge) \
`PLAIN_FLOP_QN(DFFHQNx1_ASAP7_75t_``vt, posedge) \
`PLAIN_FLOP_QN(DFFHQNx2_ASAP7_75t_``vt, posedge) \
`PLAIN_FLOP_QN(DFFHQNx3_ASAP7_75t_``vt, posedge) \
`PLAIN_FLOP_QN(DFFLQNx1_ASAP7_75t_``vt, negedge) \
`PLAIN_FLOP_QN(DFFLQNx2_ASAP7_75t_``vt, negedge) \
`PLAIN_FLOP_QN(DFFLQNx3_ASAP7_75t_``vt, negedge) \
`PLAIN_FLOP_Q(DFFHQx4_ASAP7_75t_``vt, posedge) \
`PLAIN_FLOP_Q(DFFLQx4_ASAP7_75t_``vt, negedge) \
`RESET_FLOP(DFFASRHQNx1_ASAP7_75t_``vt) \
`LATCH(DHLx1_ASAP7_75t_``vt, 1'b1) \
`LATCH(DHLx2_ASAP7_75t_``vt, 1'b1) \
`LATCH(DHLx3_ASAP7_75t_``vt, 1'b1) \
`LATCH(DLLx1_ASAP7_75t_``vt, 1'b0) \
`LATCH(DLLx2_ASAP7_75t_``vt, 1'b0) \
`LATCH(DLLx3_ASAP7_75t_``vt, 1'b0) \
`CLOCK_GATE(ICGx1_ASAP7_75t_``vt) \
`CLOCK_GATE(ICGx2_ASAP7_75t_``vt) \
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_``vt) \
`CLOCK_GATE(ICGx3_ASAP7_75t_``vt) \
`CLOCK_GATE(ICGx4_ASAP7_75t_``vt) \
`CLOCK_GATE(ICGx4DC_ASAP7_75t_``vt) \
`CLOCK_GATE(ICGx5_ASAP7_75t_``vt) \
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_``vt) \
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_``vt) \
`CLOCK_GATE(ICGx8DC_ASAP7_75t_``vt)

`CELLS(R)
`CELLS(L)
`CELLS(SL)
