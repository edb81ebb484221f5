// Unit bench of ingest and the background estimator against a word-by-word reference.
`timescale 1ns/1ps
module ingest_tb;

  reg          clk = 1'b0;
  reg          rst_n = 1'b1;
  reg          soft_reset = 1'b0;
  reg          fifo_valid = 1'b0;
  reg  [15:0]  fifo_word = 16'h0000;
  wire         fifo_read;
  reg  [12:0]  period [0:3];
  reg  [15:0]  idle_cycles = 16'd40;
  reg  [7:0]   weight [0:3];
  reg  [239:0] thresholds;
  wire         bg_clear;
  wire         bg_add;
  wire [1:0]   bg_period;
  wire [15:0]  bg_background;
  wire [3:0]   bg_table_index;
  reg  [3:0]   bank_busy = 4'b0000;
  wire [3:0]   bank_free;
  wire         ing_claim;
  wire         ing_write;
  wire [1:0]   ing_bank;
  wire [8:0]   ing_address;
  wire [15:0]  ing_data;
  wire         ing_close;
  wire [9:0]   ing_word_count;
  wire [15:0]  ing_pixel_number;
  wire [15:0]  ing_background;
  wire [3:0]   ing_table_index;
  wire         ing_cap_overflow;
  wire         pixel_active;
  wire         busy;
  wire         drop_word;
  wire         drop_pixel;
  wire [15:0]  count_range;
  wire [15:0]  count_cap;
  wire [15:0]  count_pixel_drop;

  integer      errors = 0;
  integer      seed = 1;
  reg          keep_banks = 1'b0;

  always #4.1665 clk = ~clk;

  lrp_ingest u_ingest (
    .clk              (clk),
    .rst_n            (rst_n),
    .soft_reset       (soft_reset),
    .fifo_valid       (fifo_valid),
    .fifo_word        (fifo_word),
    .fifo_read        (fifo_read),
    .cfg_period0      (period[0]),
    .cfg_period1      (period[1]),
    .cfg_period2      (period[2]),
    .cfg_period3      (period[3]),
    .cfg_idle_cycles  (idle_cycles),
    .bg_clear         (bg_clear),
    .bg_add           (bg_add),
    .bg_period        (bg_period),
    .bg_background    (bg_background),
    .bg_table_index   (bg_table_index),
    .bank_free        (bank_free),
    .ing_claim        (ing_claim),
    .ing_write        (ing_write),
    .ing_bank         (ing_bank),
    .ing_address      (ing_address),
    .ing_data         (ing_data),
    .ing_close        (ing_close),
    .ing_word_count   (ing_word_count),
    .ing_pixel_number (ing_pixel_number),
    .ing_background   (ing_background),
    .ing_table_index  (ing_table_index),
    .ing_cap_overflow (ing_cap_overflow),
    .pixel_active     (pixel_active),
    .busy             (busy),
    .drop_word        (drop_word),
    .drop_pixel       (drop_pixel),
    .count_range      (count_range),
    .count_cap        (count_cap),
    .count_pixel_drop (count_pixel_drop)
  );

  lrp_bg_estimator u_bg (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (bg_clear),
    .add            (bg_add),
    .period         (bg_period),
    .cfg_k0         (weight[0]),
    .cfg_k1         (weight[1]),
    .cfg_k2         (weight[2]),
    .cfg_k3         (weight[3]),
    .cfg_thresholds (thresholds),
    .background     (bg_background),
    .table_index    (bg_table_index)
  );

  // REFERENCE
  // Expected pixel summaries and bank words, in close order.

  reg  [15:0] expect_number [0:4095];
  reg  [9:0]  expect_count [0:4095];
  reg         expect_cap [0:4095];
  reg  [15:0] expect_background [0:4095];
  reg  [3:0]  expect_index [0:4095];
  reg  [15:0] expect_word [0:262143];
  integer     expect_first [0:4095];
  integer     pixels_expected = 0;
  integer     pixels_checked = 0;
  integer     words_expected = 0;
  integer     range_expected = 0;
  integer     cap_expected = 0;
  integer     pixdrop_expected = 0;
  integer     claims_expected = 0;

  reg         ref_open = 1'b0;
  reg         ref_dropped = 1'b0;
  reg  [15:0] ref_number = 16'd0;
  integer     ref_count = 0;
  reg         ref_cap = 1'b0;
  integer     ref_weighted = 0;

  function [3:0] table_of(input integer level);
    integer t;
    begin
      table_of = 4'd0;
      for (t = 0; t < 15; t = t + 1) begin
        if (thresholds[16*t +: 16] < level) table_of = table_of + 4'd1;
      end
    end
  endfunction

  task ref_close;
    begin
      if (ref_open) begin
        expect_number[pixels_expected] = ref_number - 16'd1;
        expect_count[pixels_expected] = ref_count;
        expect_cap[pixels_expected] = ref_cap;
        expect_background[pixels_expected] = ref_weighted >> 8;
        expect_index[pixels_expected] = table_of(ref_weighted >> 8);
        pixels_expected = pixels_expected + 1;
        expect_first[pixels_expected] = words_expected;
      end
      ref_open = 1'b0;
      ref_dropped = 1'b0;
    end
  endtask

  task ref_word(input [15:0] word);
    reg in_range;
    begin
      in_range = word[12:0] < period[word[14:13]];
      if (word[15]) begin
        ref_close;
        ref_number = ref_number + 16'd1;
        if (keep_banks && claims_expected >= 4) begin
          ref_dropped = 1'b1;
          pixdrop_expected = pixdrop_expected + 1;
        end else begin
          ref_open = 1'b1;
          claims_expected = claims_expected + 1;
          ref_count = 0;
          ref_cap = 1'b0;
          ref_weighted = 0;
        end
      end
      if (ref_open) begin
        if (!in_range) begin
          range_expected = range_expected + 1;
        end else if (ref_count == 512) begin
          cap_expected = cap_expected + 1;
          ref_cap = 1'b1;
        end else begin
          expect_word[words_expected] = {1'b0, word[14:0]};
          words_expected = words_expected + 1;
          ref_count = ref_count + 1;
          ref_weighted = ref_weighted + weight[word[14:13]];
        end
      end else if (!ref_dropped) begin
        range_expected = range_expected + 1;
      end
    end
  endtask

  // ENGINE MODEL
  // Claims must name a free bank, writes go to the claimed bank in address order, and each close
  // is compared with the reference. As in the engine, banks are offered in turn, none in the cycle of a
  // claim, and a close names no bank, since it may come with the claim of the next one. Banks are
  // freed at once unless keep_banks is set. Ingest may refuse a word only in the cycle of a claim.

  reg  [1:0]  open_bank;
  reg  [1:0]  claim_pointer = 2'd0;
  reg         bank_claimed = 1'b0;
  integer     next_address = 0;
  integer     word_index = 0;
  integer     claims = 0;
  integer     refusals = 0;

  assign bank_free = (bank_busy[claim_pointer] || ing_claim) ? 4'b0000 : (4'b0001 << claim_pointer);

  always @(posedge clk) begin
    if (rst_n && !soft_reset) begin
      if (fifo_valid && !fifo_read) begin
        if (!ing_claim) begin
          $error("word 0x%04h refused outside a claim", fifo_word);
          errors = errors + 1;
        end
        refusals = refusals + 1;
      end
      if (ing_close) begin
        if (!bank_claimed) begin
          $error("close with no bank open");
          errors = errors + 1;
        end
        if (pixels_checked >= pixels_expected) begin
          $error("close of pixel %0d that the reference has not closed", ing_pixel_number);
          errors = errors + 1;
        end else if (ing_pixel_number != expect_number[pixels_checked] ||
                     ing_word_count != expect_count[pixels_checked] ||
                     ing_cap_overflow != expect_cap[pixels_checked] ||
                     ing_background != expect_background[pixels_checked] ||
                     ing_table_index != expect_index[pixels_checked] ||
                     word_index != expect_first[pixels_checked + 1]) begin
          $error("pixel %0d closed with count %0d cap %0d background %0d index %0d, expected pixel %0d count %0d cap %0d background %0d index %0d",
                 ing_pixel_number, ing_word_count, ing_cap_overflow, ing_background, ing_table_index,
                 expect_number[pixels_checked], expect_count[pixels_checked], expect_cap[pixels_checked],
                 expect_background[pixels_checked], expect_index[pixels_checked]);
          errors = errors + 1;
        end
        pixels_checked = pixels_checked + 1;
        bank_claimed = 1'b0;
        if (!keep_banks) begin
          bank_busy[open_bank] <= 1'b0;
        end
      end
      if (ing_claim) begin
        if (bank_busy[ing_bank] || bank_claimed) begin
          $error("claim of bank %0d while it is busy or bank %0d is open", ing_bank, open_bank);
          errors = errors + 1;
        end
        bank_busy[ing_bank] <= 1'b1;
        claim_pointer <= ing_bank + 2'd1;
        claims = claims + 1;
        open_bank = ing_bank;
        bank_claimed = 1'b1;
        next_address = 0;
      end
      if (ing_write) begin
        if (!bank_claimed || ing_bank != open_bank || ing_address != next_address) begin
          $error("write to bank %0d address %0d, expected bank %0d address %0d", ing_bank, ing_address, open_bank, next_address);
          errors = errors + 1;
        end
        if (ing_data != expect_word[word_index]) begin
          $error("bank word 0x%04h, expected 0x%04h", ing_data, expect_word[word_index]);
          errors = errors + 1;
        end
        next_address = next_address + 1;
        word_index = word_index + 1;
      end
    end
  end

  // Cases that the directed stimulus must reach
  integer     start_after_start = 0;
  integer     close_with_claim = 0;
  integer     idle_meets_start = 0;

  always @(posedge clk) begin
    if (ing_close && ing_claim) close_with_claim = close_with_claim + 1;
    if (u_ingest.in_valid && u_ingest.in_start && u_ingest.pixel_active) begin
      if (u_ingest.idle_expired) idle_meets_start = idle_meets_start + 1;
    end
  end

  reg         start_seen = 1'b0;

  always @(posedge clk) begin
    if (u_ingest.take_word && u_ingest.in_start && start_seen) start_after_start = start_after_start + 1;
    start_seen <= u_ingest.take_word && u_ingest.in_start;
  end

  // STIMULUS

  task offer(input [15:0] word, input integer gap);
    reg taken;
    begin
      fifo_valid = 1'b0;
      // Before a start word the pixel may close on either side of the gap, with the same summary.
      if (gap > 2 * idle_cycles + 4 || (word[15] && gap >= idle_cycles / 2)) begin
        ref_close;
      end
      repeat (gap) @(posedge clk);
      #0.1;
      ref_word(word);
      fifo_valid = 1'b1;
      fifo_word = word;
      taken = 1'b0;
      while (!taken) begin
        @(negedge clk);
        taken = fifo_read;
        @(posedge clk);
      end
      #0.1;
      fifo_valid = 1'b0;
    end
  endtask

  function integer short_gap;
    input integer dummy;
    begin
      short_gap = (($urandom(seed) % 4) == 0) ? ($urandom(seed) % (idle_cycles / 2)) : 0;
    end
  endfunction

  function [15:0] random_word(input start, input integer out_percent);
    reg [1:0]  p;
    reg [12:0] bin;
    begin
      p = $urandom(seed);
      // Bins at the period boundary are drawn often
      if (($urandom(seed) % 100) < out_percent) begin
        bin = (($urandom(seed) % 2) == 0) ? period[p] : period[p] + ($urandom(seed) % (13'h1FFF - period[p] + 1));
      end else if (($urandom(seed) % 10) == 0) begin
        bin = period[p] - 13'd1;
      end else begin
        bin = $urandom(seed) % period[p];
      end
      random_word = {start, p, bin};
    end
  endfunction

  task pixel(input integer length, input integer out_percent);
    integer w;
    begin
      offer(random_word(1'b1, out_percent), short_gap(0));
      for (w = 1; w < length; w = w + 1) begin
        offer(random_word(1'b0, out_percent), short_gap(0));
      end
    end
  endtask

  task settle;
    begin
      fifo_valid = 1'b0;
      ref_close;
      repeat (2 * idle_cycles + 10) @(posedge clk);
      repeat (4) @(posedge clk);
    end
  endtask

  task check_counts;
    begin
      if (count_range != range_expected || count_cap != cap_expected || count_pixel_drop != pixdrop_expected) begin
        $error("counters range %0d cap %0d pixdrop %0d, expected %0d %0d %0d", count_range, count_cap,
               count_pixel_drop, range_expected, cap_expected, pixdrop_expected);
        errors = errors + 1;
      end
      if (pixels_checked != pixels_expected) begin
        $error("%0d pixels closed, expected %0d", pixels_checked, pixels_expected);
        errors = errors + 1;
      end
    end
  endtask

  integer k;
  integer n;
  integer w;
  integer word_drops = 0;
  integer pixel_drops = 0;

  always @(posedge clk) begin
    if (drop_word) word_drops = word_drops + 1;
    if (drop_pixel) pixel_drops = pixel_drops + 1;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (k = 0; k < 4; k = k + 1) begin
      period[k] = 1024 + $urandom(seed) % 7168;
      weight[k] = $urandom(seed);
    end
    for (k = 0; k < 15; k = k + 1) begin
      thresholds[16*k +: 16] = 16 * k + $urandom(seed) % 40;
    end
    thresholds[16*14 +: 16] = 16'hFFFF;
    expect_first[0] = 0;
    #1;
    rst_n = 1'b0;
    #30;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // Words before the first pixel start, then pixels of many lengths
    for (k = 0; k < 3; k = k + 1) begin
      offer(random_word(1'b0, 0), 0);
    end
    pixel(1, 0);
    pixel(1, 100);
    pixel(2, 50);
    pixel(20, 10);
    for (k = 0; k < 40; k = k + 1) begin
      n = $urandom(seed) % 4;
      pixel(n == 0 ? 1 + $urandom(seed) % 4 : (n == 1 ? 200 + $urandom(seed) % 100 : 1 + $urandom(seed) % 40), 5);
      if (($urandom(seed) % 3) == 0) begin
        offer(random_word(1'b0, 5), 2 * idle_cycles + 10 + $urandom(seed) % 20);
      end
    end

    // Cap: 530 words with some out of range
    pixel(530, 3);
    pixel(513, 0);
    pixel(512, 0);
    settle;
    check_counts;

    // Idle close, then words outside any pixel
    pixel(5, 0);
    offer(random_word(1'b0, 0), 2 * idle_cycles + 8);
    offer(random_word(1'b0, 0), 0);
    settle;
    check_counts;

    // Start words back to back, alone and after long pixels
    for (k = 0; k < 30; k = k + 1) begin
      offer(random_word(1'b1, 10), 0);
    end
    for (k = 0; k < 20; k = k + 1) begin
      n = $urandom(seed) % 3;
      for (w = 0; w < n; w = w + 1) begin
        offer(random_word(1'b1, 0), 0);
      end
      pixel(1 + $urandom(seed) % 300, 2);
    end
    settle;
    check_counts;

    // Last word of a pixel taking the level past a threshold, closed at once by a start word
    weight[0] = 8'd255;
    for (k = 0; k < 8; k = k + 1) begin
      n = thresholds[16*k +: 16] + 2;
      offer({1'b1, 2'd0, 13'd5}, 0);
      for (w = 1; w < n; w = w + 1) begin
        offer({1'b0, 2'd0, 13'd7}, 0);
      end
    end
    settle;
    check_counts;

    // Idle expiry in the same cycle as a start word, at gaps around the limit
    for (k = 0; k < 2; k = k + 1) begin
      for (n = idle_cycles - 3; n <= idle_cycles + 5; n = n + 1) begin
        pixel(40 + $urandom(seed) % 40, 0);
        offer(random_word(1'b1, 0), n);
      end
    end
    settle;
    check_counts;

    // No free bank: the first four pixels hold their banks, later ones are dropped whole
    keep_banks = 1'b1;
    claims_expected = 0;
    for (k = 0; k < 8; k = k + 1) begin
      pixel(3 + $urandom(seed) % 5, 20);
    end
    for (k = 0; k < 6; k = k + 1) begin
      offer(random_word(1'b1, 20), 0);
    end
    @(posedge clk);
    #0.1;
    bank_busy = 4'b0000;
    claims_expected = 0;
    pixel(4, 0);
    settle;
    check_counts;
    keep_banks = 1'b0;

    // Soft reset with a pixel open: no close, and the pixel number starts again at 0
    pixel(10, 0);
    repeat (3) @(posedge clk);
    #0.1;
    soft_reset = 1'b1;
    @(posedge clk);
    #0.1;
    soft_reset = 1'b0;
    bank_claimed = 1'b0;
    bank_busy = 4'b0000;
    claim_pointer = 2'd0;
    ref_open = 1'b0;
    ref_dropped = 1'b0;
    ref_number = 16'd0;
    words_expected = expect_first[pixels_expected];
    word_index = words_expected;
    pixel(6, 0);
    pixel(1, 0);
    settle;
    check_counts;

    if (word_drops != range_expected + cap_expected || pixel_drops != pixdrop_expected) begin
      $error("%0d word and %0d pixel drop events, expected %0d and %0d", word_drops, pixel_drops,
             range_expected + cap_expected, pixdrop_expected);
      errors = errors + 1;
    end
    if (busy || pixel_active) begin
      $error("ingest busy after the stream");
      errors = errors + 1;
    end
    if (refusals > claims) begin
      $error("%0d words refused for %0d claims", refusals, claims);
      errors = errors + 1;
    end
    if (start_after_start == 0 || close_with_claim == 0 || idle_meets_start == 0) begin
      $error("%0d start words after a start, %0d closes with a claim, %0d idle expiries with a start",
             start_after_start, close_with_claim, idle_meets_start);
      errors = errors + 1;
    end

    if (errors == 0) begin
      $display("ingest_tb: %0d pixels, %0d words stored, %0d range and %0d cap drops, %0d pixels dropped",
               pixels_checked, words_expected, range_expected, cap_expected, pixdrop_expected);
      $display("ingest_tb: %0d start words after a start, %0d closes with a claim, %0d idle expiries with a start, %0d words refused for %0d claims",
               start_after_start, close_with_claim, idle_meets_start, refusals, claims);
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5000000;
    $error("watchdog");
    $finish;
  end

endmodule
