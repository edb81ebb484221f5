// Simulation model of the process and temperature monitor, whose analog pins have no digital function.
module lrp_ptmon (
  inout wire MON_A,
  inout wire MON_B
);

endmodule
