// Window start generator that fills the lanes' shadow phase sets for the next pass.
module lrp_phase_gen #(parameter LANES = 20) (
  input  wire                       clk,
  input  wire                       rst_n,
  input  wire                       scan_en,
  input  wire                       clear,
  input  wire                       start,          // pass parameters below are valid
  input  wire signed [17:0]         start_base,     // candidate range of lane 0
  input  wire [6:0]                 start_step,     // range step between lanes
  input  wire [1:0]                 start_shift,
  input  wire                       start_advance,  // next coarse pass: lane 0 moves on by 64 * LANES
  input  wire [12:0]                cfg_period0,
  input  wire [12:0]                cfg_period1,
  input  wire [12:0]                cfg_period2,
  input  wire [12:0]                cfg_period3,
  input  wire                       write_allow,    // the running pass has loaded its active set
  input  wire                       consume,        // the prepared pass starts
  output reg                        ready,
  output reg                        ph_write,
  output reg  [$clog2(LANES/2)-1:0] ph_pair,
  output reg  [51:0]                ph_even,
  output reg  [51:0]                ph_odd,
  output reg                        ph_even_enable,
  output reg                        ph_odd_enable
);

  localparam PAIRS = LANES / 2;
  localparam PAIR_BITS = $clog2(LANES / 2);

  localparam IDLE = 3'd0;
  localparam FOLD = 3'd1;
  localparam REDUCE = 3'd2;
  localparam SETUP = 3'd3;
  localparam HOLD = 3'd4;
  localparam WRITE = 3'd5;
  localparam DONE = 3'd6;
  localparam ADVANCE = 3'd7;
  localparam [10:0] COARSE_SPAN = 64 * LANES;

  reg [2:0]            state;
  reg signed [17:0]    offset;       // candidate range minus half the window
  reg signed [17:0]    range_even;
  reg signed [17:0]    range_odd;
  reg [6:0]            step;
  reg [2:0]            reduce_step;
  reg [PAIR_BITS-1:0]  pair;
  reg [67:0]           remainder;    // four periods, 17 bits each
  reg [51:0]           start_even;
  reg [51:0]           start_odd;
  reg [51:0]           anchor;       // lane 0 window starts of the last pass prepared

  wire [51:0] period_all = {cfg_period3, cfg_period2, cfg_period1, cfg_period0};

  // PER-PERIOD ARITHMETIC
  reg [67:0] folded;
  reg [67:0] reduced;
  reg [51:0] first_even;
  reg [51:0] first_odd;
  reg [51:0] next_even;
  reg [51:0] next_odd;
  reg [19:0] scaled;
  reg [13:0] sum_even;
  reg [13:0] sum_odd;
  reg [13:0] sum_first;
  reg [67:0] advanced;
  reg [13:0] moved;
  integer p;

  always @(*) begin
    for (p = 0; p < 4; p = p + 1) begin
      // Window starts below zero wrap once, because the offset is never below -P.
      if (offset < 0) begin
        folded[p * 17 +: 17] = offset[16:0] + {4'd0, period_all[p * 13 +: 13]};
      end else begin
        folded[p * 17 +: 17] = offset[16:0];
      end

      scaled = {7'd0, period_all[p * 13 +: 13]} << reduce_step;
      if ({3'd0, remainder[p * 17 +: 17]} >= scaled) begin
        reduced[p * 17 +: 17] = remainder[p * 17 +: 17] - scaled[16:0];
      end else begin
        reduced[p * 17 +: 17] = remainder[p * 17 +: 17];
      end

      first_even[p * 13 +: 13] = remainder[p * 17 +: 13];

      sum_first = {1'b0, remainder[p * 17 +: 13]} + {7'd0, step};
      if (sum_first >= {1'b0, period_all[p * 13 +: 13]}) begin
        first_odd[p * 13 +: 13] = sum_first[12:0] - period_all[p * 13 +: 13];
      end else begin
        first_odd[p * 13 +: 13] = sum_first[12:0];
      end

      // 64 * LANES is below 2P, so two conditional subtractions bring it back.
      moved = {1'b0, anchor[p * 13 +: 13]} + {3'd0, COARSE_SPAN};
      if (moved >= {1'b0, period_all[p * 13 +: 13]}) begin
        moved = moved - {1'b0, period_all[p * 13 +: 13]};
      end
      if (moved >= {1'b0, period_all[p * 13 +: 13]}) begin
        moved = moved - {1'b0, period_all[p * 13 +: 13]};
      end
      advanced[p * 17 +: 17] = {4'd0, moved[12:0]};

      sum_even = {1'b0, start_even[p * 13 +: 13]} + {6'd0, step, 1'b0};
      if (sum_even >= {1'b0, period_all[p * 13 +: 13]}) begin
        next_even[p * 13 +: 13] = sum_even[12:0] - period_all[p * 13 +: 13];
      end else begin
        next_even[p * 13 +: 13] = sum_even[12:0];
      end

      sum_odd = {1'b0, start_odd[p * 13 +: 13]} + {6'd0, step, 1'b0};
      if (sum_odd >= {1'b0, period_all[p * 13 +: 13]}) begin
        next_odd[p * 13 +: 13] = sum_odd[12:0] - period_all[p * 13 +: 13];
      end else begin
        next_odd[p * 13 +: 13] = sum_odd[12:0];
      end
    end
  end

  wire even_in_range = (range_even >= 0) && (range_even <= 18'sd65535);
  wire odd_in_range = (range_odd >= 0) && (range_odd <= 18'sd65535);

  // SEQUENCE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ready <= 1'b0;
      reduce_step <= 3'd0;
      ph_write <= 1'b0;
    end else if (clear) begin
      state <= IDLE;
      ready <= 1'b0;
      ph_write <= 1'b0;
    end else begin
      ph_write <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            state <= start_advance ? ADVANCE : FOLD;
          end
        end

        ADVANCE: begin
          state <= SETUP;
        end

        FOLD: begin
          reduce_step <= 3'd6;
          state <= REDUCE;
        end

        REDUCE: begin
          reduce_step <= reduce_step - 3'd1;
          if (reduce_step == 3'd0) begin
            state <= SETUP;
          end
        end

        SETUP: begin
          state <= HOLD;
        end

        HOLD: begin
          if (write_allow) begin
            state <= WRITE;
          end
        end

        WRITE: begin
          ph_write <= 1'b1;
          if (pair == PAIRS - 1) begin
            state <= DONE;
            ready <= 1'b1;
          end
        end

        default: begin
          if (consume) begin
            ready <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // PASS PARAMETERS
  wire pass_load = !clear && (state == IDLE) && start;
  wire pass_clk;

  lrp_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (pass_load),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= 18'sd0;
      step <= 7'd0;
    end else begin
      offset <= start_base - (18'sd8 <<< start_shift);
      step <= start_step;
    end
  end

  wire range_load = pass_load || (!clear && (state == WRITE));
  wire range_clk;

  lrp_clock_gate u_range_gate (
    .clk         (clk),
    .enable      (range_load),
    .test_enable (scan_en),
    .gated_clk   (range_clk)
  );

  always @(posedge range_clk or negedge rst_n) begin
    if (!rst_n) begin
      range_even <= 18'sd0;
      range_odd <= 18'sd0;
    end else if (state == WRITE) begin
      range_even <= range_even + $signed({10'd0, step, 1'b0});
      range_odd <= range_odd + $signed({10'd0, step, 1'b0});
    end else begin
      range_even <= start_base;
      range_odd <= start_base + $signed({11'd0, start_step});
    end
  end

  // REDUCTION
  // Restoring reduction by P * 64 down to P, enough for offsets below 2^17.
  wire remainder_load = !clear && ((state == ADVANCE) || (state == FOLD) || (state == REDUCE));
  wire remainder_clk;

  lrp_clock_gate u_remainder_gate (
    .clk         (clk),
    .enable      (remainder_load),
    .test_enable (scan_en),
    .gated_clk   (remainder_clk)
  );

  always @(posedge remainder_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= 68'd0;
    end else if (state == ADVANCE) begin
      remainder <= advanced;
    end else if (state == FOLD) begin
      remainder <= folded;
    end else begin
      remainder <= reduced;
    end
  end

  // LANE 0 WINDOW STARTS
  wire anchor_load = !clear && (state == SETUP);
  wire anchor_clk;

  lrp_clock_gate u_anchor_gate (
    .clk         (clk),
    .enable      (anchor_load),
    .test_enable (scan_en),
    .gated_clk   (anchor_clk)
  );

  always @(posedge anchor_clk or negedge rst_n) begin
    if (!rst_n) begin
      anchor <= 52'd0;
    end else begin
      anchor <= first_even;
    end
  end

  // PAIR SWEEP
  wire sweep_load = !clear && ((state == SETUP) || (state == WRITE));
  wire sweep_clk;

  lrp_clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (sweep_load),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair <= {PAIR_BITS{1'b0}};
      start_even <= 52'd0;
      start_odd <= 52'd0;
    end else if (state == SETUP) begin
      pair <= {PAIR_BITS{1'b0}};
      start_even <= first_even;
      start_odd <= first_odd;
    end else begin
      pair <= pair + 1'b1;
      start_even <= next_even;
      start_odd <= next_odd;
    end
  end

  // SHADOW SET WRITE
  wire ph_load = !clear && (state == WRITE);
  wire ph_clk;

  lrp_clock_gate u_ph_gate (
    .clk         (clk),
    .enable      (ph_load),
    .test_enable (scan_en),
    .gated_clk   (ph_clk)
  );

  always @(posedge ph_clk or negedge rst_n) begin
    if (!rst_n) begin
      ph_pair <= {PAIR_BITS{1'b0}};
      ph_even <= 52'd0;
      ph_odd <= 52'd0;
      ph_even_enable <= 1'b0;
      ph_odd_enable <= 1'b0;
    end else begin
      ph_pair <= pair;
      ph_even <= start_even;
      ph_odd <= start_odd;
      ph_even_enable <= even_in_range;
      ph_odd_enable <= odd_in_range;
    end
  end

endmodule
