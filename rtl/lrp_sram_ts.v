// Single-port SRAM wrapper with the BIST port tied off.
module lrp_sram_ts #(
  parameter WORDS = 512
) (
  input  wire        clk,
  input  wire        enable,
  input  wire        write,
  input  wire [$clog2(WORDS)-1:0] address,
  input  wire [15:0] write_data,
  output wire [15:0] read_data
);

  // A read is enable without write. A_REN stays low on writes so the output
  // keeps the last word read.
  // The preprocessor picks the macro, not a generate branch, so that the instance is u_sram in both
  // designs and the released layout keeps its names. LRP_1K also sets WORDS to 1,024 at the tops.
`ifdef LRP_1K
  RM_IHPSG13_1P_1024x16_c2_bm_bist u_sram (
`else
  RM_IHPSG13_1P_512x16_c2_bm_bist u_sram (
`endif
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({$clog2(WORDS){1'b0}}),
    .A_BIST_DIN  ({16{1'b0}}),
    .A_BIST_BM   ({16{1'b0}})
  );

endmodule
