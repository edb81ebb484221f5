// Zero-delay models of the kit's gating and tie cells for the unit benches.
`timescale 1ns/1ps
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable_latched;

  // Transparent while the clock is low, as in the cell.
  always @(*) begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module sg13g2_tiehi (
  output wire L_HI
);

  assign L_HI = 1'b1;

endmodule

module sg13g2_tielo (
  output wire L_LO
);

  assign L_LO = 1'b0;

endmodule
