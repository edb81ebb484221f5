// Simulation model of the kit's bond pad, which is metal alone.
module bondpad_70x70 (
  input wire pad
);

endmodule
