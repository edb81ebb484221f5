// One bit of the metal revision, set by which of its two tie cells drives it.
module lrp_metal_bit #(
  parameter VALUE = 1'b0
) (
  output wire value
);

  wire high;
  wire low;

  // Both cells stay through synthesis and layout, so that a metal-only change can move the output
  // net to the other one.
  (* keep *) sg13g2_tiehi u_tie_high (
    .L_HI (high)
  );

  (* keep *) sg13g2_tielo u_tie_low (
    .L_LO (low)
  );

  assign value = VALUE ? high : low;

endmodule
