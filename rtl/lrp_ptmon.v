// Process and temperature monitor, a black box placed in the north-east keep-out.
(* blackbox *)
module lrp_ptmon (
  inout wire MON_A,
  inout wire MON_B
);

endmodule
