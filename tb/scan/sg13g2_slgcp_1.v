// ============================================================================
// sg13g2_slgcp_1.v : clock gate model for netlist simulation
// ============================================================================

// The Liberty view gives this cell a state table only, which the model
// generator leaves out. The enable latch is open while CLK is low.

`timescale 1ns / 1ps

module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
  input  GATE;
  input  SCE;
  input  CLK;
  output GCLK;

  reg enable;

  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
