// ------------------------------------------------------------------
// sg13g2_slgcp_1.v   Zero-delay model of the kit clock gate
// ------------------------------------------------------------------
// Cell models written from Liberty by yosys leave this cell out,
// because its function is a statetable. The latch is transparent while
// CLK is low and holds GATE | SCE while CLK is high, as the table says.

`timescale 1ns/1ps

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable_latched;

  always @*
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
