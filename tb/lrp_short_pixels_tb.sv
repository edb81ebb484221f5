`timescale 1ns/1ps

module lrp_short_pixels_tb;

  localparam logic [6:0] ADDR_ID      = 7'h00;
  localparam logic [6:0] ADDR_WT_ADDR = 7'h30;
  localparam logic [6:0] ADDR_WT_DATA = 7'h31;

  localparam int  BANKS       = 4;
  localparam int  LANES       = 20;
  localparam int  PASSES      = (1024 + LANES - 1) / LANES + 4;
  localparam int  T_MIN       = 15;     // shortest pixel that the throughput formula holds for
  localparam int  PERIOD_BINS = 8191;   // every PERIOD register at its reset value
  localparam real TS_PERIOD   = 10.0;
  localparam real TS_LAUNCH   = 3.0;
  localparam real SCLK_HALF   = 20.0;
  localparam real MOSI_DELAY  = 3.0;

  // PADS
  logic        CLK       = 1'b0;
  logic        RST_N     = 1'b1;
  logic        TS_CLK    = 1'b0;
  logic        TS_VLD    = 1'b0;
  logic [15:0] TS_D      = 16'h0000;
  logic        SCLK      = 1'b0;
  logic        SPI_CS_N  = 1'b1;
  logic        SPI_MOSI  = 1'b0;
  logic        TEST_MODE = 1'b0;
  logic        SCAN_EN   = 1'b0;
  wire         SPI_MISO;
  wire         RES_CLK;
  wire         RES_VLD;
  wire [7:0]   RES_D;
  wire         IRQ;
  wire         MON_A;
  wire         MON_B;

  lrp_chip dut (
    .CLK       (CLK),
    .RST_N     (RST_N),
    .TEST_MODE (TEST_MODE),
    .SCAN_EN   (SCAN_EN),
    .TS_CLK    (TS_CLK),
    .TS_VLD    (TS_VLD),
    .TS_D      (TS_D),
    .SCLK      (SCLK),
    .SPI_CS_N  (SPI_CS_N),
    .SPI_MOSI  (SPI_MOSI),
    .SPI_MISO  (SPI_MISO),
    .RES_CLK   (RES_CLK),
    .RES_VLD   (RES_VLD),
    .RES_D     (RES_D),
    .IRQ       (IRQ),
    .MON_A     (MON_A),
    .MON_B     (MON_B)
  );

  // SETTINGS
  real         clk_period = 8.333;
  int          bound      = 1096;   // below T_MIN
  int          pixels     = 12;
  int          lengths [$];
  int unsigned random_state;
  int          errors     = 0;

  function automatic void fail(input string reason);
    errors++;
    $error("%s", reason);
  endfunction

  function automatic int random_below(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % limit);
  endfunction

  // CLOCKS
  longint clk_count = 0;

  initial begin
    #0.731;
    forever begin
      #(clk_period / 2.0);
      CLK = ~CLK;
    end
  end

  always @(posedge CLK)
    clk_count <= clk_count + 1;

  initial begin
    #2.5;
    forever begin
      #(TS_PERIOD / 2.0);
      TS_CLK = ~TS_CLK;
    end
  end

  // RECORDS
  // RES_D and RES_VLD change with RES_CLK rising, so they are taken at its falling edge. A record's
  // time is the CLK count at its first byte.
  longint      record_cycle [$];
  logic [15:0] record_pixel [$];
  logic [15:0] pixel_field;
  int          record_bytes = 0;

  always @(negedge RES_CLK) begin
    if (RST_N === 1'b1 && RES_VLD === 1'b1) begin
      if (record_bytes == 0)
        record_cycle.push_back(clk_count);
      if (record_bytes < 2)
        pixel_field = {pixel_field[7:0], RES_D};
      record_bytes++;
      if (record_bytes == 2)
        record_pixel.push_back(pixel_field);
      if (record_bytes == 18)
        record_bytes = 0;
    end else if (RST_N === 1'b1 && RES_VLD !== 1'b0) begin
      fail("RES_VLD unknown");
    end
  end

  // SPI MASTER
  // Mode 0: MOSI changes after SCLK falls and the chip samples it on the rising edge.
  task automatic spi_frame(input logic [7:0] command, input logic [15:0] data, input int bits);
    logic [31:0] out;
    out = {command, data, 8'h00};
    SPI_CS_N = 1'b0;
    SPI_MOSI = out[31];
    #(SCLK_HALF);
    for (int edge_number = 1; edge_number <= bits; edge_number++) begin
      SCLK = 1'b1;
      #(SCLK_HALF);
      SCLK = 1'b0;
      #(MOSI_DELAY);
      SPI_MOSI = edge_number < 32 ? out[31 - edge_number] : 1'b0;
      #(SCLK_HALF - MOSI_DELAY);
    end
    SPI_CS_N = 1'b1;
    SPI_MOSI = 1'b0;
    #(3.0 * SCLK_HALF);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    spi_frame({1'b0, address}, data, 24);
  endtask

  // RESET
  task automatic reset_chip();
    RST_N = 1'b0;
    #100.0;
    RST_N = 1'b1;
    repeat (5)
      @(posedge TS_CLK);
    repeat (10)
      @(posedge CLK);
  endtask

  // TIMESTAMPS
  task automatic ts_slot(input bit valid, input logic [15:0] word);
    @(posedge TS_CLK);
    #(TS_LAUNCH);
    TS_VLD = valid;
    TS_D   = valid ? word : 16'h0000;
  endtask

  // Every word is in range, so a pixel stores all of its words.
  task automatic send_pixel(input int words);
    for (int i = 0; i < words; i++)
      ts_slot(1'b1, {i == 0, 2'(random_below(4)), 13'(random_below(PERIOD_BINS))});
  endtask

  // BURST
  // The next pixel starts only while fewer than four pixels are without a record, so no pixel
  // finds every bank held and none is dropped. The engine still always has a pixel waiting.
  task automatic run_burst(input int words, output int figure, output int longest);
    int     first;
    int     started;
    longint limit;
    first   = record_cycle.size();
    started = 0;
    while (started < pixels) begin
      if (started - (record_cycle.size() - first) >= BANKS) begin
        ts_slot(1'b0, 16'h0000);
      end else begin
        send_pixel(words);
        started++;
      end
    end
    ts_slot(1'b0, 16'h0000);

    limit = clk_count + 20000;
    while (record_cycle.size() - first < pixels && clk_count < limit)
      @(posedge CLK);
    repeat (100)
      @(posedge CLK);

    figure  = 0;
    longest = 0;
    if (record_cycle.size() - first != pixels) begin
      fail($sformatf("%0d records for %0d pixels of %0d words", record_cycle.size() - first, pixels, words));
      return;
    end
    for (int i = first + 1; i < first + pixels; i++)
      if (record_pixel[i] != 16'(record_pixel[i - 1] + 1))
        fail($sformatf("record of pixel %0d follows pixel %0d", record_pixel[i], record_pixel[i - 1]));

    // The last record of a burst has no coarse passes of a later pixel before it, so the steady
    // state is taken from the first record to the one before the last.
    figure = int'((record_cycle[first + pixels - 2] - record_cycle[first] + (pixels - 2) / 2) / (pixels - 2));
    for (int i = first + 1; i <= first + pixels - 2; i++)
      if (record_cycle[i] - record_cycle[i - 1] > longest)
        longest = int'(record_cycle[i] - record_cycle[i - 1]);
  endtask

  // MAIN
  initial begin
    string list;
    int    seed;
    int    figure;
    int    longest;
    int    limit;
    string kind;
    string verdict;
    int    value;
    int    position;

    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 8.333;
    if (!$value$plusargs("bound=%d", bound))
      bound = 1096;
    if (!$value$plusargs("pixels=%d", pixels))
      pixels = 12;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("lengths=%s", list))
      list = "1,2,4,8,14,15,16";
    random_state = 32'h2545F491 ^ (seed * 32'h9E3779B9);

    // Lengths from a comma-separated list
    value = 0;
    position = 0;
    while (position <= list.len()) begin
      if (position == list.len() || list[position] == ",") begin
        lengths.push_back(value);
        value = 0;
      end else begin
        value = value * 10 + (list[position] - "0");
      end
      position++;
    end
    if (pixels < 3)
      fail("a burst needs at least 3 pixels for a steady-state figure");
    foreach (lengths[i])
      if (lengths[i] < 1 || lengths[i] > 512)
        fail($sformatf("pixel length %0d outside 1 to 512", lengths[i]));
    if (errors != 0) begin
      $display("FAIL short_pixels: settings");
      $finish;
    end

    // RST_N falls twice with a frame between, so that every domain, SCLK's included, sees a falling
    // edge from an unknown start. Table 0, which every pixel selects at the reset thresholds, is then
    // written.
    #5.0;
    reset_chip();
    spi_frame({1'b1, ADDR_ID}, 16'h0000, 32);
    reset_chip();
    spi_write(ADDR_WT_ADDR, 16'h0000);
    for (int entry = 0; entry < 16; entry++)
      spi_write(ADDR_WT_DATA, 16'(1000 + 100 * entry));

    foreach (lengths[i]) begin
      run_burst(lengths[i], figure, longest);
      if (lengths[i] >= T_MIN) begin
        limit = PASSES * lengths[i] + 200;
        kind  = "formula";
      end else begin
        limit = bound;
        kind  = "floor";
      end
      verdict = figure > 0 && figure <= limit ? "PASS" : "FAIL";
      $display("%s short_pixels %0d words: %0d CLK cycles per pixel, longest %0d, bound %0d (%s)",
               verdict, lengths[i], figure, longest, limit, kind);
      if (figure > limit)
        fail($sformatf("%0d CLK cycles per pixel of %0d words, at most %0d allowed", figure, lengths[i], limit));
    end

    if (errors == 0)
      $display("PASS short_pixels: %0d lengths of %0d pixels, every one within its bound", lengths.size(), pixels);
    else
      $display("FAIL short_pixels: %0d errors", errors);
    $finish;
  end

  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us))
      limit_us = 2000.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog after %0.0f us", limit_us));
    $display("FAIL short_pixels: watchdog");
    $finish;
  end

endmodule
