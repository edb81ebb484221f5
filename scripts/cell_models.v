// CLOCK GATE
// The enable latch is open while CLK is low, and SCE forces it open.
module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
  input GATE;
  input SCE;
  input CLK;
  output GCLK;
  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule

// BOND PAD
module bondpad_70x70 (pad);
  inout pad;
endmodule
