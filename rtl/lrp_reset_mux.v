// Reset multiplexer built from one kit cell.
module lrp_reset_mux (
  input  wire reset0_n,
  input  wire reset1_n,
  input  wire select,
  output wire reset_out_n
);

  sg13g2_mux2_1 u_cell (
    .A0 (reset0_n),
    .A1 (reset1_n),
    .S  (select),
    .X  (reset_out_n)
  );

endmodule
