// Scan shift cell models

// Integrated clock gate with its enable latch open while CLK is low
module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);

  reg enable;

  always_latch
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule

// Low-transparent latch with active-low reset
module sg13g2_dllrq_1 (
  input      D,
  input      GATE_N,
  input      RESET_B,
  output reg Q
);

  always_latch
    if (!RESET_B) Q = 1'b0;
    else if (!GATE_N) Q = D;

endmodule
