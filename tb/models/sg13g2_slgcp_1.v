// =============================================================================
// sg13g2_slgcp_1.v    Behavioural latch clock gate for simulation
// =============================================================================

`timescale 1ns/1ps

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable_latched;

  // Transparent while CLK is low, so the enable cannot change a high pulse
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
