// One likelihood lane: residual, window test, weight select and score accumulator.
module lrp_lane #(
  parameter WORDS = 512
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         shadow_clk,     // gated, ticks when this lane's pair is written
  input  wire         active_clk,     // gated, ticks when a pass's first cycle enters S4
  input  wire         score_clk,      // gated, ticks when a pass's last cycle enters S7
  input  wire [51:0]  ph_bins,
  input  wire         ph_enable,
  input  wire         s4_valid,
  input  wire [1:0]   s4_shift,
  input  wire [1:0]   s4_period,
  input  wire [12:0]  s4_bin,
  input  wire [12:0]  s4_bin_wrap,    // bin plus the length of its period, modulo 8192
  input  wire         s6_first,
  input  wire [255:0] table_active,
  output wire [15+$clog2(WORDS):0] score
);

  // PHASE SETS
  reg [51:0] shadow_bins;
  reg        shadow_enable;
  reg [51:0] active_bins;
  reg        active_enable;

  always @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_bins <= 52'd0;
      shadow_enable <= 1'b0;
    end else begin
      shadow_bins <= ph_bins;
      shadow_enable <= ph_enable;
    end
  end

  always @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_bins <= 52'd0;
      active_enable <= 1'b0;
    end else begin
      active_bins <= shadow_bins;
      active_enable <= shadow_enable;
    end
  end

  // S5 RESIDUAL AND WINDOW
  reg [12:0] window_start;

  always @(*) begin
    case (s4_period)
      2'd0: window_start = active_bins[12:0];
      2'd1: window_start = active_bins[25:13];
      2'd2: window_start = active_bins[38:26];
      default: window_start = active_bins[51:39];
    endcase
  end

  // Both differences are formed in parallel and the sign of the first picks one,
  // which keeps the wrap into the period to a single adder delay.
  wire [13:0] difference = {1'b0, s4_bin} - {1'b0, window_start};
  wire [12:0] difference_wrapped = s4_bin_wrap - window_start;
  wire [12:0] residual = difference[13] ? difference_wrapped : difference[12:0];

  reg       in_window;
  reg [3:0] entry;

  always @(*) begin
    case (s4_shift)
      2'd2: begin
        in_window = (residual[12:6] == 7'd0);
        entry = residual[5:2];
      end
      2'd1: begin
        in_window = (residual[12:5] == 8'd0);
        entry = residual[4:1];
      end
      default: begin
        in_window = (residual[12:4] == 9'd0);
        entry = residual[3:0];
      end
    endcase
  end

  reg       s5_hit;
  reg [3:0] s5_entry;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_hit <= 1'b0;
      s5_entry <= 4'd0;
    end else begin
      s5_hit <= s4_valid & active_enable & in_window;
      s5_entry <= entry;
    end
  end

  // S6 WEIGHT SELECT
  // The weight loads on a hit and clears in the cycle after one, so it is zero
  // whenever s6_hit is low.
  reg         s6_hit;
  reg  [15:0] s6_weight;
  wire        weight_clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_hit <= 1'b0;
    end else begin
      s6_hit <= s5_hit;
    end
  end

  lrp_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (s5_hit | s6_hit),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_weight <= 16'd0;
    end else if (s5_hit) begin
      s6_weight <= table_active[s5_entry * 16 +: 16];
    end else begin
      s6_weight <= 16'd0;
    end
  end

  // S7 ACCUMULATE
  // Carry select on the upper bits (nine, or ten at 1,024 words): the incremented half is ready while
  // the low 16-bit sum ripples, so the chain is 16 bits long rather than the whole score.
  // Without a hit the weight is zero and the sum equals the accumulator, so the
  // accumulator is clocked only on a hit or on a pass's first cycle.
  localparam HIGH_BITS = $clog2(WORDS);

  reg  [HIGH_BITS+15:0] accumulator;
  reg  [HIGH_BITS+15:0] score_held;
  wire        accumulator_clk;
  wire [16:0] low_sum = {1'b0, accumulator[15:0]} + {1'b0, s6_weight};
  wire [HIGH_BITS-1:0] high_carried = accumulator[HIGH_BITS+15:16] + 1'b1;
  wire [HIGH_BITS+15:0] accumulated = {low_sum[16] ? high_carried : accumulator[HIGH_BITS+15:16], low_sum[15:0]};
  wire [HIGH_BITS+15:0] sum = s6_first ? {{HIGH_BITS{1'b0}}, s6_weight} : accumulated;

  lrp_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (s6_hit | s6_first),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always @(posedge accumulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else begin
      accumulator <= sum;
    end
  end

  always @(posedge score_clk or negedge rst_n) begin
    if (!rst_n) begin
      score_held <= '0;
    end else begin
      score_held <= sum;
    end
  end

  assign score = score_held;

endmodule
