// Clock buffer built from one kit cell, a fixed point for a generated clock.
module lrp_clock_buffer (
  input  wire clock_in,
  output wire clock_out
);

  sg13g2_buf_1 u_cell (
    .A (clock_in),
    .X (clock_out)
  );

endmodule
