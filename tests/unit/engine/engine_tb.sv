// Unit testbench of the engine with the lane partition and the kit's SRAM models.
`timescale 1ns/1ps
module engine_tb;

  parameter LANES = 16;
  localparam PAIR_BITS = $clog2(LANES / 2);

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  always #4.1665 clk = ~clk;

  // DUT SIGNALS
  reg         soft_reset = 0;
  wire [3:0]  bank_free;
  reg         ing_claim = 0;
  reg         ing_write = 0;
  reg  [1:0]  ing_bank = 0;
  reg  [8:0]  ing_address = 0;
  reg  [15:0] ing_data = 0;
  reg         ing_close = 0;
  reg  [9:0]  ing_word_count = 0;
  reg  [15:0] ing_pixel_number = 0;
  reg  [15:0] ing_background = 0;
  reg  [3:0]  ing_table_index = 0;
  reg         ing_cap_overflow = 0;
  reg  [12:0] period [0:3];
  reg  [8:0]  sep = 0;
  reg         host_wt_request = 0;
  reg         host_wt_write = 0;
  reg  [7:0]  host_wt_address = 0;
  reg  [15:0] host_wt_write_data = 0;
  wire        host_wt_done;
  wire [15:0] host_wt_read_data;
  wire        rec_valid;
  reg         rec_ready = 1;
  wire [15:0] rec_pixel_number;
  wire [15:0] rec_range_a;
  wire [24:0] rec_score_a;
  wire [15:0] rec_range_b;
  wire [24:0] rec_score_b;
  wire [15:0] rec_background;
  wire [15:0] rec_flags;
  wire        busy;
  wire        bc_valid, bc_first, bc_last;
  wire [1:0]  bc_shift, bc_period;
  wire [12:0] bc_bin;
  wire        ph_write;
  wire [PAIR_BITS-1:0] ph_pair;
  wire [51:0] ph_even, ph_odd;
  wire        ph_even_enable, ph_odd_enable;
  wire        wt_write, wt_all;
  wire [3:0]  wt_entry;
  wire [15:0] wt_data;
  wire [PAIR_BITS-1:0] sc_pair;
  wire [24:0] sc_even, sc_odd;
  wire [7:0]  scan_out;

  lrp_engine #(.LANES(LANES)) dut (
    .clk(clk), .rst_n(rst_n), .soft_reset(soft_reset),
    .bank_free(bank_free), .ing_claim(ing_claim), .ing_write(ing_write), .ing_bank(ing_bank),
    .ing_address(ing_address), .ing_data(ing_data), .ing_close(ing_close),
    .ing_word_count(ing_word_count), .ing_pixel_number(ing_pixel_number),
    .ing_background(ing_background), .ing_table_index(ing_table_index),
    .ing_cap_overflow(ing_cap_overflow),
    .cfg_period0(period[0]), .cfg_period1(period[1]), .cfg_period2(period[2]), .cfg_period3(period[3]),
    .cfg_sep(sep),
    .host_wt_request(host_wt_request), .host_wt_write(host_wt_write), .host_wt_address(host_wt_address),
    .host_wt_write_data(host_wt_write_data), .host_wt_done(host_wt_done), .host_wt_read_data(host_wt_read_data),
    .rec_valid(rec_valid), .rec_ready(rec_ready), .rec_pixel_number(rec_pixel_number),
    .rec_range_a(rec_range_a), .rec_score_a(rec_score_a), .rec_range_b(rec_range_b), .rec_score_b(rec_score_b),
    .rec_background(rec_background), .rec_flags(rec_flags), .busy(busy),
    .bc_valid(bc_valid), .bc_first(bc_first), .bc_last(bc_last), .bc_shift(bc_shift),
    .bc_period(bc_period), .bc_bin(bc_bin),
    .ph_write(ph_write), .ph_pair(ph_pair), .ph_even(ph_even), .ph_odd(ph_odd),
    .ph_even_enable(ph_even_enable), .ph_odd_enable(ph_odd_enable),
    .wt_write(wt_write), .wt_all(wt_all), .wt_entry(wt_entry), .wt_data(wt_data),
    .sc_pair(sc_pair), .sc_even(sc_even), .sc_odd(sc_odd)
  );

  lrp_lanes #(.LANES(LANES)) lanes (
    .clk(clk), .rst_n(rst_n),
    .bc_valid(bc_valid), .bc_first(bc_first), .bc_last(bc_last), .bc_shift(bc_shift),
    .bc_period(bc_period), .bc_bin(bc_bin),
    .ph_write(ph_write), .ph_pair(ph_pair), .ph_even(ph_even), .ph_odd(ph_odd),
    .ph_even_enable(ph_even_enable), .ph_odd_enable(ph_odd_enable),
    .cfg_period0(period[0]), .cfg_period1(period[1]), .cfg_period2(period[2]), .cfg_period3(period[3]),
    .wt_write(wt_write), .wt_all(wt_all), .wt_entry(wt_entry), .wt_data(wt_data),
    .sc_pair(sc_pair), .sc_even(sc_even), .sc_odd(sc_odd),
    .scan_en(1'b0), .scan_in(8'd0), .scan_out(scan_out)
  );

  // VECTORS
  reg [15:0] config_words [0:277];
  reg [15:0] pixel_words [0:65535];
  reg [31:0] expect_words [0:1023];
  integer pixel_count;
  integer pixel_start [0:127];
  integer errors = 0;
  integer records = 0;
  integer cycle = 0;
  integer stall_percent = 0;
  integer gap_percent = 0;
  integer host_reads = 0;
  reg [1023:0] path;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input [8*64-1:0] what);
    begin
      errors = errors + 1;
      $display("ERROR at cycle %0d: %0s", cycle, what);
    end
  endtask

  // HOST WEIGHT ACCESS
  reg host_busy = 0;

  task automatic host_access(input write, input [7:0] address, input [15:0] data, output [15:0] result);
    integer waited;
    begin
      host_busy = 1;
      @(posedge clk);
      #1;
      host_wt_request = 1;
      host_wt_write = write;
      host_wt_address = address;
      host_wt_write_data = data;
      @(posedge clk);
      #1;
      host_wt_request = 0;
      waited = 1;
      while (!host_wt_done) begin
        @(posedge clk);
        #1;
        waited = waited + 1;
      end
      if (waited > 16) fail("host access took more than 16 cycles");
      result = host_wt_read_data;
      host_busy = 0;
    end
  endtask

  // INGEST DRIVER
  reg ingest_abort = 0;

  task automatic send_pixel(input integer index);
    integer base, count, k, chosen;
    begin
      base = pixel_start[index];
      count = pixel_words[base];
      while (bank_free == 4'd0) @(posedge clk);
      #1;
      chosen = bank_free[0] ? 0 : bank_free[1] ? 1 : bank_free[2] ? 2 : 3;
      ing_claim = 1;
      ing_bank = chosen;
      @(posedge clk);
      #1;
      ing_claim = 0;
      for (k = 0; k < count && !ingest_abort; k = k + 1) begin
        while (gap_percent != 0 && $urandom_range(0, 99) < gap_percent) begin
          ing_write = 0;
          @(posedge clk);
          #1;
        end
        ing_write = 1;
        ing_address = k;
        ing_data = pixel_words[base + 3 + k];
        @(posedge clk);
        #1;
      end
      ing_write = 0;
      if (!ingest_abort) begin
        ing_close = 1;
        ing_word_count = count;
        ing_table_index = pixel_words[base + 1];
        ing_pixel_number = pixel_words[base + 2];
        ing_background = pixel_words[base + 2] * 3 + 7;
        ing_cap_overflow = (count == 512);
        @(posedge clk);
        #1;
        ing_close = 0;
      end
    end
  endtask

  // RECORD CHECKER
  integer expected_pixel = 0;
  integer last_record_cycle = 0;
  integer interval_max = 0;
  integer interval_sum = 0;
  integer interval_count = 0;
  integer steady_from = 2;

  always @(posedge clk) begin
    if (rst_n && !soft_reset) rec_ready <= (stall_percent == 0) || ($urandom_range(0, 99) >= stall_percent);
  end

  always @(posedge clk) begin
    if (rst_n && rec_valid && rec_ready && !soft_reset) begin : check
      integer e, words;
      e = expected_pixel * 6;
      words = pixel_words[pixel_start[expected_pixel]];
      if (rec_pixel_number !== pixel_words[pixel_start[expected_pixel] + 2]) fail("pixel number");
      if (rec_range_a !== expect_words[e][15:0] || rec_score_a !== expect_words[e + 1][24:0] ||
          rec_range_b !== expect_words[e + 2][15:0] || rec_score_b !== expect_words[e + 3][24:0]) begin
        $display("pixel %0d: A %0d/%0d B %0d/%0d, expected A %0d/%0d B %0d/%0d", expected_pixel,
                 rec_range_a, rec_score_a, rec_range_b, rec_score_b,
                 expect_words[e], expect_words[e + 1], expect_words[e + 2], expect_words[e + 3]);
        fail("record ranges or scores");
      end
      if (rec_flags !== {words == 0, words == 512, pixel_words[pixel_start[expected_pixel] + 1][3:0], words[9:0]})
        fail("record flags");
      if (rec_background !== pixel_words[pixel_start[expected_pixel] + 2] * 3 + 7) fail("record background");
      if (records >= steady_from) begin
        if (cycle - last_record_cycle > interval_max) interval_max = cycle - last_record_cycle;
        interval_sum = interval_sum + cycle - last_record_cycle;
        interval_count = interval_count + 1;
      end
      $display("record %0d at cycle %0d (+%0d): pixel %0d, %0d words, A %0d/%0d B %0d/%0d", records, cycle,
               cycle - last_record_cycle, rec_pixel_number, words, rec_range_a, rec_score_a, rec_range_b, rec_score_b);
      last_record_cycle = cycle;
      records = records + 1;
      expected_pixel = expected_pixel + 1;
    end
  end

  // PEAK CHECK
  // Searches finish in pixel order, one for each pixel with words.
  integer peaks_seen = 0;

  always @(posedge clk) begin
    if (rst_n && dut.peak_done) begin : peaks
      integer pixel, found, e;
      pixel = 0;
      found = -1;
      while (found < peaks_seen) begin
        if (pixel_words[pixel_start[pixel]] != 0) found = found + 1;
        if (found < peaks_seen) pixel = pixel + 1;
      end
      e = pixel * 6;
      if (dut.peak_first !== expect_words[e + 4][9:0] || dut.peak_second !== expect_words[e + 5][9:0]) begin
        $display("pixel %0d peaks %0d %0d, model %0d %0d", pixel, dut.peak_first, dut.peak_second,
                 expect_words[e + 4], expect_words[e + 5]);
        fail("coarse peaks");
      end
      peaks_seen = peaks_seen + 1;
    end
  end

  // TRACE
  integer trace = 0;
  integer last_start = 0;
  initial void'($value$plusargs("trace=%d", trace));
  always @(posedge clk) begin
    if (trace != 0 && dut.pass_start) begin
      $display("pass at %0d (+%0d): fine %0d bank %0d id %0d word %0d", cycle, cycle - last_start,
               dut.u_sequencer.prep_fine, dut.u_sequencer.prep_bank, dut.u_sequencer.prep_fine_id, dut.u_sequencer.prep_word);
      last_start = cycle;
    end
  end

  // ONE REQUESTER PER BANK
  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : bank_check
      always @(posedge clk) begin
        if (rst_n && dut.ts_bank[g].ingest_access && dut.ts_bank[g].pass_access) fail("timestamp bank with two requesters");
        if (rst_n && dut.score_bank[g].drain_access && dut.score_bank[g].peak_access) fail("score bank with two requesters");
      end
    end
  endgenerate

  // TESTS
  integer k, index, offset;
  reg [15:0] result;
  integer run_softreset = 0;
  integer host_during = 0;
  integer first_pixel = 0;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) path = "build/engine/v_mixed";
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("softreset=%d", run_softreset));
    void'($value$plusargs("host=%d", host_during));
    $readmemh({path, "/config.hex"}, config_words);
    $readmemh({path, "/pixels.hex"}, pixel_words);
    $readmemh({path, "/expect.hex"}, expect_words);
    for (k = 0; k < 4; k = k + 1) period[k] = config_words[k][12:0];
    sep = config_words[4][8:0];
    pixel_count = pixel_words[0];
    if (pixel_count === 'x || pixel_count == 0) begin
      $display("BENCH FAIL (no vectors in %0s)", path);
      $finish;
    end
    offset = 1;
    for (index = 0; index < pixel_count; index = index + 1) begin
      pixel_start[index] = offset;
      offset = offset + 3 + pixel_words[offset];
    end

    repeat (4) @(posedge clk);
    #1;
    rst_n = 1;

    // Weight tables through the host port, then read back.
    for (k = 0; k < 256; k = k + 1) host_access(1, k, config_words[5 + k], result);
    for (k = 0; k < 256; k = k + 17) begin
      host_access(0, k, 0, result);
      if (result !== config_words[5 + k]) fail("weight read-back");
    end

    if (run_softreset != 0) begin
      // Three pixels, then a soft reset while the fourth is in its passes and
      // the fifth is being written; the whole set then runs again.
      fork
        for (index = 0; index < 5 && !ingest_abort; index = index + 1) send_pixel(index);
        begin
          wait (records == 2);
          repeat (run_softreset) @(posedge clk);
          #1;
          ingest_abort = 1;
          soft_reset = 1;
          @(posedge clk);
          #1;
          soft_reset = 0;
        end
      join
      ingest_abort = 0;
      ing_write = 0;
      ing_claim = 0;
      ing_close = 0;
      repeat (2) @(posedge clk);
      if (busy) fail("busy after soft reset");
      expected_pixel = 0;
      peaks_seen = 0;
      records = 0;
      last_record_cycle = cycle;
    end

    if (config_words[261] != 16'hffff) begin
      // Table rewrite between pixels: the shadow table copy must not be reused.
      send_pixel(0);
      wait (records == 1);
      for (k = 0; k < 16; k = k + 1) host_access(1, config_words[261] * 16 + k, config_words[262 + k], result);
      first_pixel = 1;
    end

    fork
      for (index = first_pixel; index < pixel_count; index = index + 1) send_pixel(index);
      begin
        while (host_during != 0 && records < pixel_count) begin
          repeat ($urandom_range(50, 400)) @(posedge clk);
          k = $urandom_range(0, 255);
          host_access(0, k, 0, result);
          host_reads = host_reads + 1;
          if (result !== config_words[5 + k]) fail("weight read during passes");
        end
      end
    join_any

    wait (records == pixel_count);
    repeat (50) @(posedge clk);
    if (busy) fail("busy after the last record");
    if (interval_count > 0)
      $display("FIGURE pixel_cycles %0d (largest interval %0d over %0d)", interval_sum / interval_count,
               interval_max, interval_count);
    if (host_during != 0) $display("host reads during passes: %0d", host_reads);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #20000000;
    $display("BENCH FAIL (watchdog at %0d records)", records);
    $finish;
  end

endmodule
