// Sequential cells for Verilator
//
// The sequential UDPs of the kit's SEQ models act as level logic when built
// with Verilator, so every flop of a chain follows SI in the same edge. These
// models stand in for the SEQ file in that build only. Icarus reads the kit's
// own models, and the tile gives the same chain lengths in both.

`define SCAN_FLOP(name) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(posedge CLK) QN <= ~(SE ? SI : D); \
endmodule

`define CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enable_latch; \
  always @* if (!CLK) enable_latch = ENA | SE; \
  assign GCLK = CLK & enable_latch; \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)

`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)

// Reset synchroniser flop, reset and set active low
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) begin
      QN <= 1'b1;
    end else if (!SETN) begin
      QN <= 1'b0;
    end else begin
      QN <= ~D;
    end
  end
endmodule
