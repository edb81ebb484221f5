// Reset synchronizer with asynchronous assertion and a test-mode bypass.
module lrp_reset_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  input  wire test_rst_n,   // taken in the test modes
  output wire rst_out_n
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Test modes take the reset without the synchronizer so that shifting never pulses a domain reset.
  // The bypass is a kit cell, so that TEST_MODE held at 0 cuts RST_N off the domain's clears in the
  // netlist too.
  lrp_reset_mux u_bypass (
    .reset0_n    (stage2),
    .reset1_n    (test_rst_n),
    .select      (test_mode),
    .reset_out_n (rst_out_n)
  );

endmodule
