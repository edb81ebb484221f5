// Score drain from the lanes into the score buffer or the fine pass winner search.
module lrp_drain #(
  parameter LANES = 20,
  parameter WORDS = 512
) (
  input  wire                       clk,
  input  wire                       rst_n,
  input  wire                       scan_en,
  input  wire                       clear,
  input  wire                       trigger,         // last cycle of a pass enters S7 at this edge
  input  wire                       pass_fine,
  input  wire                       pass_buffer,
  input  wire [9:0]                 pass_word,       // score word of lane pair 0 (coarse)
  input  wire                       pass_job_end,    // last coarse pass of the pixel
  input  wire [1:0]                 pass_bank,
  input  wire [1:0]                 pass_fine_id,
  input  wire signed [17:0]         pass_base,
  input  wire [6:0]                 pass_step,
  output reg  [$clog2(LANES/2)-1:0] sc_pair,
  input  wire [15+$clog2(WORDS):0]  sc_even,
  input  wire [15+$clog2(WORDS):0]  sc_odd,
  output wire                       score_write,
  output reg                        score_buffer,
  output wire [8:0]                 score_address,
  output reg  [15+$clog2(WORDS):0]  score_even,
  output reg  [15+$clog2(WORDS):0]  score_odd,
  output wire                       refine_valid,
  output reg  [$clog2(LANES/2)-1:0] refine_pair,
  output reg  [1:0]                 refine_pass,
  output reg  signed [17:0]         refine_base,
  output reg  [6:0]                 refine_step,
  output wire                       coarse_done,
  output reg  [1:0]                 coarse_bank
);

  localparam PAIRS = LANES / 2;
  localparam PAIR_BITS = $clog2(LANES / 2);

  // READ SIDE
  reg               active;
  reg               fine;
  reg               buffer;
  reg [9:0]         word;
  reg               job_end;
  reg [1:0]         bank;
  reg [1:0]         fine_id;
  reg signed [17:0] base;
  reg [6:0]         step;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (clear) begin
      active <= 1'b0;
    end else if (trigger) begin
      active <= 1'b1;
    end else if (active && sc_pair == PAIRS - 1) begin
      active <= 1'b0;
    end
  end

  wire pass_load = trigger && !clear;
  wire word_load = (trigger || active) && !clear;
  wire pair_load = clear || trigger || active;
  wire pass_clk;
  wire word_clk;
  wire pair_clk;

  lrp_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (pass_load),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  lrp_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  lrp_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_load),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      fine <= 1'b0;
      buffer <= 1'b0;
      job_end <= 1'b0;
      bank <= 2'd0;
      fine_id <= 2'd0;
      base <= 18'sd0;
      step <= 7'd0;
    end else begin
      fine <= pass_fine;
      buffer <= pass_buffer;
      job_end <= pass_job_end;
      bank <= pass_bank;
      fine_id <= pass_fine_id;
      base <= pass_base;
      step <= pass_step;
    end
  end

  always @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= 10'd0;
    end else if (trigger) begin
      word <= pass_word;
    end else begin
      word <= word + 10'd1;
    end
  end

  always @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      sc_pair <= {PAIR_BITS{1'b0}};
    end else if (clear || trigger || sc_pair == PAIRS - 1) begin
      sc_pair <= {PAIR_BITS{1'b0}};
    end else begin
      sc_pair <= sc_pair + 1'b1;
    end
  end

  // CAPTURE STAGE
  reg       captured;
  reg       captured_fine;
  reg       captured_last;
  reg       captured_job_end;
  reg [9:0] captured_word;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= 1'b0;
    end else if (clear) begin
      captured <= 1'b0;
    end else begin
      captured <= active;
    end
  end

  wire capture_load = active && !clear;
  wire capture_clk;

  lrp_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_load),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_fine <= 1'b0;
      captured_last <= 1'b0;
      captured_job_end <= 1'b0;
      captured_word <= 10'd0;
      score_buffer <= 1'b0;
      score_even <= '0;
      score_odd <= '0;
      refine_pair <= {PAIR_BITS{1'b0}};
      refine_pass <= 2'd0;
      refine_base <= 18'sd0;
      refine_step <= 7'd0;
      coarse_bank <= 2'd0;
    end else begin
      captured_fine <= fine;
      captured_last <= (sc_pair == PAIRS - 1);
      captured_job_end <= job_end;
      captured_word <= word;
      score_buffer <= buffer;
      score_even <= sc_even;
      score_odd <= sc_odd;
      refine_pair <= sc_pair;
      refine_pass <= fine_id;
      refine_base <= base;
      refine_step <= step;
      coarse_bank <= bank;
    end
  end

  // Pairs past candidate 1,023 in the last coarse pass are skipped.
  assign score_write = captured && !captured_fine && !captured_word[9];
  assign score_address = captured_word[8:0];
  assign refine_valid = captured && captured_fine;
  assign coarse_done = captured && !captured_fine && captured_last && captured_job_end;

endmodule
