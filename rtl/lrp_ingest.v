// Pixel framing, range check and timestamp bank writes.
module lrp_ingest #(
  parameter WORDS = 512
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        soft_reset,
  input  wire        clear_counters,
  // FIFO
  input  wire        fifo_valid,
  input  wire [15:0] fifo_word,
  output wire        fifo_read,
  // CONFIG
  input  wire [12:0] cfg_period0,
  input  wire [12:0] cfg_period1,
  input  wire [12:0] cfg_period2,
  input  wire [12:0] cfg_period3,
  input  wire [15:0] cfg_idle_cycles,
  // BACKGROUND
  output wire        bg_clear,
  output wire        bg_add,
  output wire [1:0]  bg_period,
  input  wire [15:0] bg_background,
  input  wire [3:0]  bg_table_index,
  // ENGINE
  input  wire [3:0]  bank_free,
  output reg         ing_claim,
  output reg         ing_write,
  output reg  [1:0]  ing_bank,
  output reg  [$clog2(WORDS)-1:0] ing_address,
  output reg  [15:0] ing_data,
  output reg         ing_close,
  output reg  [$clog2(WORDS):0] ing_word_count,
  output reg  [15:0] ing_pixel_number,
  output reg  [15:0] ing_background,
  output reg  [3:0]  ing_table_index,
  output reg         ing_cap_overflow,
  // STATUS
  output wire        pixel_active,
  output wire        busy,
  output reg         drop_word,
  output reg         drop_pixel,
  output reg  [15:0] count_range,
  output reg  [15:0] count_cap,
  output reg  [15:0] count_pixel_drop
);

  reg         in_valid;
  reg  [15:0] in_word;
  reg         pixel_open;
  reg         pixel_dropped;
  reg  [1:0]  bank;
  localparam WORD_BITS = $clog2(WORDS);

  reg  [WORD_BITS:0] word_count;
  reg         cap_overflow;
  reg  [15:0] pixel_number;
  reg  [15:0] next_pixel_number;
  reg  [15:0] idle_count;
  reg         idle_expired;
  reg  [12:0] period_length;
  reg  [1:0]  free_bank;
  wire        in_start;
  wire [1:0]  in_period;
  reg         in_range;
  reg         range_drop;
  reg         cap_drop;
  wire        close_now;
  wire        hold;
  wire        take_word;
  wire        open_now;
  wire        drop_now;
  wire        store_now;
  wire        range_drop_now;
  wire        cap_drop_now;
  wire        any_free;

  // WORD DECODE

  assign in_start = in_word[15];
  assign in_period = in_word[14:13];

  // The range check is made on the FIFO's output, so its 13-bit compare is a cycle ahead of the word.
  always @(*) begin
    case (fifo_word[14:13])
      2'd0: period_length = cfg_period0;
      2'd1: period_length = cfg_period1;
      2'd2: period_length = cfg_period2;
      default: period_length = cfg_period3;
    endcase
  end

  // Lowest free bank
  always @(*) begin
    if (bank_free[0]) begin
      free_bank = 2'd0;
    end else if (bank_free[1]) begin
      free_bank = 2'd1;
    end else if (bank_free[2]) begin
      free_bank = 2'd2;
    end else begin
      free_bank = 2'd3;
    end
  end

  assign any_free = |bank_free;

  // FLOW CONTROL
  // A start word closes the old pixel and claims the new bank in the same cycle. It waits one cycle only
  // right after a claim, because bank_free offers no bank until the engine has moved on to the next one.
  // An idle expiry that meets a word gives way to it, because the gap then ended in time.
  assign pixel_active = pixel_open | pixel_dropped;
  assign hold = in_valid & in_start & ing_claim;
  assign take_word = in_valid & ~hold;
  assign close_now = pixel_active & (in_valid ? take_word & in_start : idle_expired);
  assign fifo_read = fifo_valid & ~hold;
  assign busy = in_valid | pixel_active;

  // Word actions
  assign open_now = take_word & in_start & any_free;
  assign drop_now = take_word & in_start & ~any_free;
  assign store_now = take_word & in_range & (in_start ? any_free : (pixel_open & ~word_count[WORD_BITS]));
  // A word outside any pixel is counted as a range drop, whatever its bin
  assign range_drop_now = take_word & (in_start ? (any_free & ~in_range) : (pixel_open ? ~in_range : ~pixel_dropped));
  assign cap_drop_now = take_word & ~in_start & pixel_open & in_range & word_count[WORD_BITS];

  assign bg_clear = open_now;
  assign bg_add = store_now;
  assign bg_period = in_period;

  // INPUT STAGE

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (soft_reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= fifo_read | hold;
    end
  end

  wire in_word_load = fifo_read;
  wire in_word_clk;

  lrp_clock_gate u_in_word_gate (
    .clk         (clk),
    .enable      (in_word_load),
    .test_enable (scan_en),
    .gated_clk   (in_word_clk)
  );

  always @(posedge in_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_word <= 16'h0000;
      in_range <= 1'b0;
    end else begin
      in_word <= fifo_word;
      in_range <= (fifo_word[12:0] < period_length);
    end
  end

  // PIXEL STATE

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_open <= 1'b0;
      pixel_dropped <= 1'b0;
      bank <= 2'd0;
      cap_overflow <= 1'b0;
    end else if (soft_reset) begin
      pixel_open <= 1'b0;
      pixel_dropped <= 1'b0;
      cap_overflow <= 1'b0;
    end else begin
      if (close_now) begin
        pixel_open <= 1'b0;
        pixel_dropped <= 1'b0;
      end
      if (take_word & in_start) begin
        pixel_open <= any_free;
        pixel_dropped <= ~any_free;
        cap_overflow <= 1'b0;
      end
      if (open_now) begin
        bank <= free_bank;
      end
      if (cap_drop_now) begin
        cap_overflow <= 1'b1;
      end
    end
  end

  wire pixel_number_load = soft_reset | (take_word & in_start);
  wire pixel_number_clk;

  lrp_clock_gate u_pixel_number_gate (
    .clk         (clk),
    .enable      (pixel_number_load),
    .test_enable (scan_en),
    .gated_clk   (pixel_number_clk)
  );

  always @(posedge pixel_number_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_number <= 16'd0;
      next_pixel_number <= 16'd0;
    end else if (soft_reset) begin
      pixel_number <= 16'd0;
      next_pixel_number <= 16'd0;
    end else begin
      pixel_number <= next_pixel_number;
      next_pixel_number <= next_pixel_number + 16'd1;
    end
  end

  // A start word restarts the count, from 1 if it is stored
  wire word_count_load = soft_reset | (take_word & in_start) | store_now;
  wire word_count_clk;

  lrp_clock_gate u_word_count_gate (
    .clk         (clk),
    .enable      (word_count_load),
    .test_enable (scan_en),
    .gated_clk   (word_count_clk)
  );

  always @(posedge word_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
    end else if (soft_reset) begin
      word_count <= '0;
    end else if (store_now) begin
      word_count <= (in_start ? '0 : word_count) + 1'b1;
    end else begin
      word_count <= '0;
    end
  end

  // Idle time-out
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= 16'd0;
      idle_expired <= 1'b0;
    end else if (soft_reset | in_valid | ~pixel_active | close_now) begin
      idle_count <= 16'd0;
      idle_expired <= 1'b0;
    end else begin
      idle_count <= idle_count + 16'd1;
      idle_expired <= (cfg_idle_cycles != 16'd0) & (idle_count >= cfg_idle_cycles);
    end
  end

  // ENGINE PORT

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ing_claim <= 1'b0;
      ing_write <= 1'b0;
      ing_close <= 1'b0;
      ing_bank <= 2'd0;
    end else if (soft_reset) begin
      ing_claim <= 1'b0;
      ing_write <= 1'b0;
      ing_close <= 1'b0;
    end else begin
      ing_claim <= open_now;
      ing_write <= store_now;
      ing_close <= close_now & pixel_open;
      ing_bank <= open_now ? free_bank : bank;
    end
  end

  wire ing_data_load = store_now;
  wire ing_data_clk;

  lrp_clock_gate u_ing_data_gate (
    .clk         (clk),
    .enable      (ing_data_load),
    .test_enable (scan_en),
    .gated_clk   (ing_data_clk)
  );

  always @(posedge ing_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      ing_address <= '0;
      ing_data <= 16'h0000;
    end else begin
      ing_address <= in_start ? '0 : word_count[WORD_BITS-1:0];
      ing_data <= {1'b0, in_word[14:0]};
    end
  end

  // Pixel summary, loaded with the close
  // The counts still hold the old pixel here, while the estimator already clears for the new one.
  wire summary_load = close_now;
  wire summary_clk;

  lrp_clock_gate u_summary_gate (
    .clk         (clk),
    .enable      (summary_load),
    .test_enable (scan_en),
    .gated_clk   (summary_clk)
  );

  always @(posedge summary_clk or negedge rst_n) begin
    if (!rst_n) begin
      ing_word_count <= '0;
      ing_pixel_number <= 16'd0;
      ing_background <= 16'd0;
      ing_table_index <= 4'd0;
      ing_cap_overflow <= 1'b0;
    end else begin
      ing_word_count <= word_count;
      ing_pixel_number <= pixel_number;
      ing_background <= bg_background;
      ing_table_index <= bg_table_index;
      ing_cap_overflow <= cap_overflow;
    end
  end

  // DROP COUNTERS
  // The counters follow the registered drop flags, one cycle after IRQ_STATUS sees the drop.

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_word <= 1'b0;
      drop_pixel <= 1'b0;
      range_drop <= 1'b0;
      cap_drop <= 1'b0;
    end else begin
      drop_word <= range_drop_now | cap_drop_now;
      drop_pixel <= drop_now;
      range_drop <= range_drop_now;
      cap_drop <= cap_drop_now;
    end
  end

  // Each counter stops at 0xFFFF. A counter clear opens every gate and loads 0.
  wire count_range_load = range_drop & (count_range != 16'hFFFF) | clear_counters;
  wire count_range_clk;

  lrp_clock_gate u_count_range_gate (
    .clk         (clk),
    .enable      (count_range_load),
    .test_enable (scan_en),
    .gated_clk   (count_range_clk)
  );

  always @(posedge count_range_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_range <= 16'd0;
    end else if (clear_counters) begin
      count_range <= 16'd0;
    end else begin
      count_range <= count_range + 16'd1;
    end
  end

  wire count_cap_load = cap_drop & (count_cap != 16'hFFFF) | clear_counters;
  wire count_cap_clk;

  lrp_clock_gate u_count_cap_gate (
    .clk         (clk),
    .enable      (count_cap_load),
    .test_enable (scan_en),
    .gated_clk   (count_cap_clk)
  );

  always @(posedge count_cap_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_cap <= 16'd0;
    end else if (clear_counters) begin
      count_cap <= 16'd0;
    end else begin
      count_cap <= count_cap + 16'd1;
    end
  end

  wire count_pixel_drop_load = drop_pixel & (count_pixel_drop != 16'hFFFF) | clear_counters;
  wire count_pixel_drop_clk;

  lrp_clock_gate u_count_pixel_drop_gate (
    .clk         (clk),
    .enable      (count_pixel_drop_load),
    .test_enable (scan_en),
    .gated_clk   (count_pixel_drop_clk)
  );

  always @(posedge count_pixel_drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_pixel_drop <= 16'd0;
    end else if (clear_counters) begin
      count_pixel_drop <= 16'd0;
    end else begin
      count_pixel_drop <= count_pixel_drop + 16'd1;
    end
  end

endmodule
