// Background level and weight-table index of the pixel being ingested.
module lrp_bg_estimator #(
  parameter WORDS = 512
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         clear,            // first word cycle of a new pixel
  input  wire         add,              // a word is stored
  input  wire [1:0]   period,
  input  wire [7:0]   cfg_k0,
  input  wire [7:0]   cfg_k1,
  input  wire [7:0]   cfg_k2,
  input  wire [7:0]   cfg_k3,
  input  wire [239:0] cfg_thresholds,   // BG_THR14 in the top 16 bits
  output wire [15:0]  background,
  output reg  [3:0]   table_index
);

  localparam LEVEL_BITS = $clog2(WORDS);

  reg  [LEVEL_BITS+7:0] weighted_count;
  reg  [7:0]  weight;
  wire [LEVEL_BITS-1:0] level;
  integer     i;

  // Per-period weight
  always @(*) begin
    case (period)
      2'd0: weight = cfg_k0;
      2'd1: weight = cfg_k1;
      2'd2: weight = cfg_k2;
      default: weight = cfg_k3;
    endcase
  end

  // Weighted word count
  // Summing K[p] per stored word gives sum(n[p] * K[p]) without multipliers.
  wire count_load = clear | add;
  wire count_clk;

  lrp_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      weighted_count <= '0;
    end else if (clear) begin
      weighted_count <= add ? {{LEVEL_BITS{1'b0}}, weight} : '0;
    end else begin
      weighted_count <= weighted_count + {{LEVEL_BITS{1'b0}}, weight};
    end
  end

  // At most WORDS words of K <= 255 give B <= 2 * WORDS - 2 (510 or 1,020), so the 16-bit saturation
  // is never reached
  assign level = weighted_count[LEVEL_BITS+7:8];
  assign background = {{(16 - LEVEL_BITS){1'b0}}, level};

  // Table index
  // Counted straight from the level, with no register, so that a close in the cycle after the pixel's
  // last word already sees that word.
  always @(*) begin
    table_index = 4'd0;
    for (i = 0; i < 15; i = i + 1) begin
      table_index = table_index + {3'd0, (cfg_thresholds[16*i +: 16] < {{(16 - LEVEL_BITS){1'b0}}, level})};
    end
  end

endmodule
