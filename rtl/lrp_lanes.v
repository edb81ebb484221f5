// Lane array partition: broadcast pipeline, weight tables, lanes and score drain.
module lrp_lanes #(
  parameter LANES = 20,
`ifdef LRP_1K
  parameter WORDS = 1024,
`else
  parameter WORDS = 512,
`endif
  parameter [3:0] METAL_REVISION = 4'h0
) (
  input  wire                       clk,
  input  wire                       rst_n,
  input  wire                       bc_valid,
  input  wire                       bc_first,
  input  wire                       bc_last,
  input  wire [1:0]                 bc_shift,
  input  wire [1:0]                 bc_period,
  input  wire [12:0]                bc_bin,
  input  wire                       ph_write,
  input  wire [$clog2(LANES/2)-1:0] ph_pair,
  input  wire [51:0]                ph_even,
  input  wire [51:0]                ph_odd,
  input  wire                       ph_even_enable,
  input  wire                       ph_odd_enable,
  input  wire [12:0]                cfg_period0,
  input  wire [12:0]                cfg_period1,
  input  wire [12:0]                cfg_period2,
  input  wire [12:0]                cfg_period3,
  input  wire                       wt_write,
  input  wire                       wt_all,
  input  wire [3:0]                 wt_entry,
  input  wire [15:0]                wt_data,
  input  wire [$clog2(LANES/2)-1:0] sc_pair,
  output wire [15+$clog2(WORDS):0]  sc_even,
  output wire [15+$clog2(WORDS):0]  sc_odd,
  output wire [3:0]                 metal_revision,
  input  wire                       scan_en,
  input  wire [7:0]                 scan_in,
  output wire [7:0]                 scan_out
);

  localparam GROUPS = (LANES + 3) / 4;
  localparam PAIRS = LANES / 2;
  localparam PAIR_BITS = $clog2(LANES / 2);
  localparam SLOTS = 1 << PAIR_BITS;
  localparam SCORE_BITS = 16 + $clog2(WORDS);

  // S3 PARTITION INPUT REGISTER
  reg        s3_valid;
  reg        s3_first;
  reg        s3_last;
  reg [1:0]  s3_shift;
  reg [1:0]  s3_period;
  reg [12:0] s3_bin;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_first <= 1'b0;
      s3_last <= 1'b0;
      s3_shift <= 2'd0;
      s3_period <= 2'd0;
      s3_bin <= 13'd0;
    end else begin
      s3_valid <= bc_valid;
      s3_first <= bc_first;
      s3_last <= bc_last;
      s3_shift <= bc_shift;
      s3_period <= bc_period;
      s3_bin <= bc_bin;
    end
  end

  reg [12:0] s3_period_length;

  always @(*) begin
    case (s3_period)
      2'd0: s3_period_length = cfg_period0;
      2'd1: s3_period_length = cfg_period1;
      2'd2: s3_period_length = cfg_period2;
      default: s3_period_length = cfg_period3;
    endcase
  end

  // Kept to 13 bits: the wrapped residual is below the period, so the carry is never needed.
  wire [12:0] s3_bin_wrap = s3_bin + s3_period_length;

  // S4 GROUP REPLICAS
  // One copy per four lanes to limit the fan-out of the broadcast. The copies are
  // equal by design and must be kept apart by synthesis.
  reg  [GROUPS-1:0]    s4_valid;
  reg  [GROUPS-1:0]    s4_first;
  reg  [GROUPS-1:0]    s4_last;
  wire [GROUPS*2-1:0]  s4_shift;
  wire [GROUPS*2-1:0]  s4_period;
  wire [GROUPS*13-1:0] s4_bin;
  wire [GROUPS*13-1:0] s4_bin_wrap;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= {GROUPS{1'b0}};
      s4_first <= {GROUPS{1'b0}};
      s4_last <= {GROUPS{1'b0}};
    end else begin
      s4_valid <= {GROUPS{s3_valid}};
      s4_first <= {GROUPS{s3_first}};
      s4_last <= {GROUPS{s3_last}};
    end
  end

  // The lanes read the operands only with s4_valid, so they hold between words.
  wire [GROUPS-1:0] operand_clk;

  genvar i;
  generate
    for (i = 0; i < GROUPS; i = i + 1) begin : operand
      reg [1:0]  shift;
      reg [1:0]  period;
      reg [12:0] bin;
      reg [12:0] bin_wrap;

      lrp_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (s3_valid),
        .test_enable (scan_en),
        .gated_clk   (operand_clk[i])
      );

      always @(posedge operand_clk[i] or negedge rst_n) begin
        if (!rst_n) begin
          shift <= 2'd0;
          period <= 2'd0;
          bin <= 13'd0;
          bin_wrap <= 13'd0;
        end else begin
          shift <= s3_shift;
          period <= s3_period;
          bin <= s3_bin;
          bin_wrap <= s3_bin_wrap;
        end
      end

      assign s4_shift[i * 2 +: 2] = shift;
      assign s4_period[i * 2 +: 2] = period;
      assign s4_bin[i * 13 +: 13] = bin;
      assign s4_bin_wrap[i * 13 +: 13] = bin_wrap;
    end
  endgenerate

  // S5 AND S6 PASS MARKERS
  reg [GROUPS-1:0] s5_first;
  reg [GROUPS-1:0] s5_last;
  reg [GROUPS-1:0] s6_first;
  reg [GROUPS-1:0] s6_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_first <= {GROUPS{1'b0}};
      s5_last <= {GROUPS{1'b0}};
      s6_first <= {GROUPS{1'b0}};
      s6_last <= {GROUPS{1'b0}};
    end else begin
      s5_first <= s4_first;
      s5_last <= s4_last;
      s6_first <= s5_first;
      s6_last <= s5_last;
    end
  end

  // WEIGHT TABLES
  wire [15:0]  table_clk;
  wire         table_active_clk;
  wire [255:0] table_shadow;
  reg  [255:0] table_active;

  generate
    for (i = 0; i < 16; i = i + 1) begin : entry
      lrp_clock_gate u_shadow_gate (
        .clk         (clk),
        .enable      (wt_write & (wt_all | (wt_entry == i))),
        .test_enable (scan_en),
        .gated_clk   (table_clk[i])
      );

      reg [15:0] shadow_weight;

      always @(posedge table_clk[i] or negedge rst_n) begin
        if (!rst_n) begin
          shadow_weight <= 16'd0;
        end else begin
          shadow_weight <= wt_data;
        end
      end

      assign table_shadow[i * 16 +: 16] = shadow_weight;
    end
  endgenerate

  // The active table loads on the edge at which a pass's first cycle enters S5.
  lrp_clock_gate u_table_active_gate (
    .clk         (clk),
    .enable      (s4_first[0]),
    .test_enable (scan_en),
    .gated_clk   (table_active_clk)
  );

  always @(posedge table_active_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_active <= 256'd0;
    end else begin
      table_active <= table_shadow;
    end
  end

  // PAIR AND GROUP CLOCK GATES
  wire [PAIRS-1:0]  shadow_clk;
  wire [GROUPS-1:0] active_clk;
  wire [GROUPS-1:0] score_clk;

  generate
    for (i = 0; i < PAIRS; i = i + 1) begin : pair
      lrp_clock_gate u_shadow_gate (
        .clk         (clk),
        .enable      (ph_write & (ph_pair == i)),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk[i])
      );
    end

    for (i = 0; i < GROUPS; i = i + 1) begin : group
      // Active phase sets load on the edge at which the first cycle enters S4.
      lrp_clock_gate u_active_gate (
        .clk         (clk),
        .enable      (s3_first),
        .test_enable (scan_en),
        .gated_clk   (active_clk[i])
      );

      lrp_clock_gate u_score_gate (
        .clk         (clk),
        .enable      (s6_last[i]),
        .test_enable (scan_en),
        .gated_clk   (score_clk[i])
      );
    end
  endgenerate

  // LANE ARRAY
  wire [SLOTS*2*SCORE_BITS-1:0] pair_scores;

  generate
    for (i = 0; i < LANES; i = i + 1) begin : lane
      lrp_lane #(
        .WORDS (WORDS)
      ) u_lane (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .shadow_clk   (shadow_clk[i / 2]),
        .active_clk   (active_clk[i / 4]),
        .score_clk    (score_clk[i / 4]),
        .ph_bins      ((i % 2 == 0) ? ph_even : ph_odd),
        .ph_enable    ((i % 2 == 0) ? ph_even_enable : ph_odd_enable),
        .s4_valid     (s4_valid[i / 4]),
        .s4_shift     (s4_shift[(i / 4) * 2 +: 2]),
        .s4_period    (s4_period[(i / 4) * 2 +: 2]),
        .s4_bin       (s4_bin[(i / 4) * 13 +: 13]),
        .s4_bin_wrap  (s4_bin_wrap[(i / 4) * 13 +: 13]),
        .s6_first     (s6_first[i / 4]),
        .table_active (table_active),
        .score        (pair_scores[i * SCORE_BITS +: SCORE_BITS])
      );
    end

    for (i = LANES; i < SLOTS * 2; i = i + 1) begin : unused_slot
      assign pair_scores[i * SCORE_BITS +: SCORE_BITS] = '0;
    end
  endgenerate

  // SCORE DRAIN
  assign sc_even = pair_scores[sc_pair * 2 * SCORE_BITS +: SCORE_BITS];
  assign sc_odd = pair_scores[sc_pair * 2 * SCORE_BITS + SCORE_BITS +: SCORE_BITS];

  // METAL REVISION
  lrp_metal_bit #(.VALUE(METAL_REVISION[0])) u_metal_bit_0 (
    .value (metal_revision[0])
  );

  lrp_metal_bit #(.VALUE(METAL_REVISION[1])) u_metal_bit_1 (
    .value (metal_revision[1])
  );

  lrp_metal_bit #(.VALUE(METAL_REVISION[2])) u_metal_bit_2 (
    .value (metal_revision[2])
  );

  lrp_metal_bit #(.VALUE(METAL_REVISION[3])) u_metal_bit_3 (
    .value (metal_revision[3])
  );

  // SCAN
  assign scan_out = 8'd0;

endmodule
