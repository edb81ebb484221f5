// Clock multiplexer built from one kit cell.
module lrp_clock_mux (
  input  wire clock0,
  input  wire clock1,
  input  wire select,
  output wire clock_out
);

  sg13g2_mux2_1 u_cell (
    .A0 (clock0),
    .A1 (clock1),
    .S  (select),
    .X  (clock_out)
  );

endmodule
