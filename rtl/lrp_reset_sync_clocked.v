// Reset synchronizer whose assertion and release both follow CLK, with a test-mode bypass.
module lrp_reset_sync_clocked (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  input  wire test_rst_n,   // taken in the test modes
  output wire rst_out_n
);

  reg stage1;
  reg stage2;

  // No asynchronous clear, so the output only changes just after a CLK edge
  always @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  lrp_reset_mux u_bypass (
    .reset0_n    (stage2),
    .reset1_n    (test_rst_n),
    .select      (test_mode),
    .reset_out_n (rst_out_n)
  );

endmodule
