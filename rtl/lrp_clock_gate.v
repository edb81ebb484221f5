// Integrated clock gate wrapper for the kit's latch-based gating cell.
module lrp_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,   // scan_en, keeps the clock running while shifting
  output wire gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .GATE (enable),
    .SCE  (test_enable),
    .CLK  (clk),
    .GCLK (gated_clk)
  );

endmodule
