// Winner of each fine pass among the enabled lanes, lowest range on a tie.
module lrp_refine #(
  parameter LANES = 20,
  parameter WORDS = 512
) (
  input  wire                       clk,
  input  wire                       rst_n,
  input  wire                       scan_en,
  input  wire                       clear,
  input  wire                       in_valid,
  input  wire [$clog2(LANES/2)-1:0] in_pair,
  input  wire [15+$clog2(WORDS):0]  in_even,
  input  wire [15+$clog2(WORDS):0]  in_odd,
  input  wire [1:0]                 in_pass,    // 0 A1, 1 B1, 2 A2, 3 B2
  input  wire signed [17:0]         in_base,    // range of lane 0
  input  wire [6:0]                 in_step,
  output reg                        done,
  output reg  [1:0]                 done_pass,
  output reg  [15:0]                range_a1,
  output reg  [15:0]                range_b1,
  output reg  [15:0]                range_a2,
  output reg  [15+$clog2(WORDS):0]  score_a2,
  output reg  [15:0]                range_b2,
  output reg  [15+$clog2(WORDS):0]  score_b2
);

  localparam PAIRS = LANES / 2;
  localparam SCORE_BITS = 16 + $clog2(WORDS);

  // CANDIDATE RANGES
  reg signed [17:0] range_next;

  wire signed [17:0] even_range = (in_pair == 0) ? in_base : range_next;
  wire signed [17:0] odd_range = even_range + $signed({11'd0, in_step});
  wire even_enabled = (even_range >= 0) && (even_range <= 18'sd65535);
  wire odd_enabled = (odd_range >= 0) && (odd_range <= 18'sd65535);

  // PAIR STAGE
  reg        pair_active;
  reg        pair_first;
  reg        pair_last;
  reg [1:0]  pair_pass;
  reg        pair_valid;
  reg [SCORE_BITS-1:0] pair_score;
  reg [15:0] pair_range;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_active <= 1'b0;
    end else if (clear) begin
      pair_active <= 1'b0;
    end else begin
      pair_active <= in_valid;
    end
  end

  wire pair_load = in_valid && !clear;
  wire pair_clk;

  lrp_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_load),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      range_next <= 18'sd0;
      pair_first <= 1'b0;
      pair_last <= 1'b0;
      pair_pass <= 2'd0;
      pair_valid <= 1'b0;
      pair_score <= '0;
      pair_range <= 16'd0;
    end else begin
      range_next <= even_range + $signed({10'd0, in_step, 1'b0});
      pair_first <= (in_pair == 0);
      pair_last <= (in_pair == PAIRS - 1);
      pair_pass <= in_pass;
      pair_valid <= even_enabled || odd_enabled;
      if (even_enabled && (!odd_enabled || in_even >= in_odd)) begin
        pair_score <= in_even;
        pair_range <= even_range[15:0];
      end else begin
        pair_score <= in_odd;
        pair_range <= odd_range[15:0];
      end
    end
  end

  // BEST OF THE PASS
  reg        best_valid;
  reg [SCORE_BITS-1:0] best_score;
  reg [15:0] best_range;

  wire        kept_valid = pair_first ? 1'b0 : best_valid;
  wire        take = pair_valid && (!kept_valid || pair_score > best_score);
  wire [SCORE_BITS-1:0] new_score = take ? pair_score : best_score;
  wire [15:0] new_range = take ? pair_range : best_range;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      done <= 1'b0;
      done_pass <= 2'd0;
    end else if (clear) begin
      best_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (pair_active) begin
        best_valid <= kept_valid || pair_valid;
        if (pair_last) begin
          done <= 1'b1;
          done_pass <= pair_pass;
        end
      end
    end
  end

  wire best_load = pair_active && !clear;
  wire best_clk;

  lrp_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (best_load),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_score <= '0;
      best_range <= 16'd0;
    end else begin
      best_score <= new_score;
      best_range <= new_range;
    end
  end

  // PASS WINNERS
  wire pass_end = pair_active && pair_last && !clear;
  wire a1_load = pass_end && (pair_pass == 2'd0);
  wire b1_load = pass_end && (pair_pass == 2'd1);
  wire a2_load = pass_end && (pair_pass == 2'd2);
  wire b2_load = pass_end && (pair_pass == 2'd3);
  wire a1_clk;
  wire b1_clk;
  wire a2_clk;
  wire b2_clk;

  lrp_clock_gate u_a1_gate (
    .clk         (clk),
    .enable      (a1_load),
    .test_enable (scan_en),
    .gated_clk   (a1_clk)
  );

  lrp_clock_gate u_b1_gate (
    .clk         (clk),
    .enable      (b1_load),
    .test_enable (scan_en),
    .gated_clk   (b1_clk)
  );

  lrp_clock_gate u_a2_gate (
    .clk         (clk),
    .enable      (a2_load),
    .test_enable (scan_en),
    .gated_clk   (a2_clk)
  );

  lrp_clock_gate u_b2_gate (
    .clk         (clk),
    .enable      (b2_load),
    .test_enable (scan_en),
    .gated_clk   (b2_clk)
  );

  always @(posedge a1_clk or negedge rst_n) begin
    if (!rst_n) begin
      range_a1 <= 16'd0;
    end else begin
      range_a1 <= new_range;
    end
  end

  always @(posedge b1_clk or negedge rst_n) begin
    if (!rst_n) begin
      range_b1 <= 16'd0;
    end else begin
      range_b1 <= new_range;
    end
  end

  always @(posedge a2_clk or negedge rst_n) begin
    if (!rst_n) begin
      range_a2 <= 16'd0;
      score_a2 <= '0;
    end else begin
      range_a2 <= new_range;
      score_a2 <= new_score;
    end
  end

  always @(posedge b2_clk or negedge rst_n) begin
    if (!rst_n) begin
      range_b2 <= 16'd0;
      score_b2 <= '0;
    end else begin
      range_b2 <= new_range;
      score_b2 <= new_score;
    end
  end

endmodule
