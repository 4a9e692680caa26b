// Reset X-propagation cell models

// Integrated clock gate, enable latch open while CLK is low
module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);

  reg enable;

  // Let an unknown clock make the latched enable unknown rather than hold it.
  always @*
    if (CLK === 1'b0) enable = GATE | SCE;
    else if (CLK !== 1'b1) enable = 1'bx;

  assign GCLK = CLK & enable;

endmodule
