`timescale 1ns/1ps

module lrp_capture_reset_tb;

  localparam real TS_PERIOD   = 10.0;
  localparam real SCLK_PERIOD = 40.0;
  localparam real TEST_PERIOD = 40.0;
  localparam real TS_LAUNCH   = 2.0;

  // REGISTERS
  localparam logic [6:0] ADDR_ID          = 7'h00;
  localparam logic [6:0] ADDR_STATUS      = 7'h02;
  localparam logic [6:0] ADDR_IRQ_STATUS  = 7'h03;
  localparam logic [6:0] ADDR_IRQ_MASK    = 7'h04;
  localparam logic [6:0] ADDR_IDLE_CYCLES = 7'h0C;
  localparam logic [6:0] ADDR_WT_ADDR     = 7'h30;
  localparam logic [6:0] ADDR_WT_DATA     = 7'h31;
  localparam logic [6:0] ADDR_CNT_RANGE   = 7'h38;

  real   clk_period = 8.333;        // functional CLK, from +period_ns=
  string clock_stop;

  logic        CLK       = 1'b0;
  logic        RST_N     = 1'b0;
  logic        TEST_MODE = 1'b0;
  logic        SCAN_EN   = 1'b0;
  logic        TS_CLK    = 1'b0;
  logic        TS_VLD    = 1'b0;
  logic [15:0] TS_D      = 16'd0;
  logic        SCLK      = 1'b0;
  logic        SPI_CS_N  = 1'b1;
  logic        SPI_MOSI  = 1'b0;
  wire         SPI_MISO;
  wire         RES_CLK;
  wire         RES_VLD;
  wire  [7:0]  RES_D;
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

  int errors = 0;

  function automatic void fail(input string reason);
    errors++;
    $display("BENCH FAIL %s (at %0t)", reason, $realtime);
    $error("%s", reason);
  endfunction

  // CLOCKS
  bit  settings_done = 1'b0;
  bit  clk_run       = 1'b1;
  bit  ts_run        = 1'b1;
  real period_now;
  logic clk_stop_level = 1'b0;      // level at which CLK stops

  initial begin
    wait (settings_done);
    forever begin
      #(period_now / 2.0);
      if (clk_run || CLK !== clk_stop_level)
        CLK = ~CLK;
    end
  end

  initial begin
    wait (settings_done);
    #(1.3);
    forever begin
      #(TS_PERIOD / 2.0);
      if (ts_run || TS_CLK)
        TS_CLK = ~TS_CLK;
    end
  end

  // RES RECEIVER
  // Records are judged in operation only, since RES_D carries the scan chains in the test modes.
  logic [143:0] record_bits;
  logic [143:0] last_record;
  int           record_bytes = 0;
  int           records      = 0;

  always @(posedge RES_CLK) begin
    if (RES_VLD === 1'b1) begin
      record_bits = {record_bits[135:0], RES_D};
      record_bytes++;
    end else if (record_bytes != 0) begin
      if (TEST_MODE === 1'b0 && record_bytes != 18)
        fail($sformatf("RES_VLD high for %0d RES_CLK cycles in a record", record_bytes));
      last_record  = record_bits;
      record_bytes = 0;
      records++;
    end
  end

  // SPI MASTER
  // MISO is launched on SCLK rising and sampled here just before the next rising edge.
  task automatic spi_frame(input logic [31:0] out_bits, input int length, output logic [15:0] in_bits);
    in_bits = 16'd0;
    #(SCLK_PERIOD / 2.0);
    SPI_CS_N = 1'b0;
    for (int bit_number = 1; bit_number <= length; bit_number++) begin
      SPI_MOSI = out_bits[32 - bit_number];
      #(SCLK_PERIOD / 2.0);
      if (bit_number >= 17)
        in_bits = {in_bits[14:0], SPI_MISO};
      SCLK = 1'b1;
      #(SCLK_PERIOD / 2.0);
      SCLK = 1'b0;
    end
    #(SCLK_PERIOD / 2.0);
    SPI_CS_N = 1'b1;
    SPI_MOSI = 1'b0;
    #(2.0 * SCLK_PERIOD);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] ignored;
    spi_frame({1'b0, address, data, 8'd0}, 24, ignored);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    spi_frame({1'b1, address, 8'd0, 16'd0}, 32, data);
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] value, input string what);
    logic [15:0] data;
    spi_read(address, data);
    if (data !== value)
      fail($sformatf("%s: register %02h read %04h, expected %04h", what, address, data, value));
  endtask

  // TIMESTAMPS
  task automatic send_word(input logic [15:0] word);
    @(posedge TS_CLK);
    #(TS_LAUNCH);
    TS_VLD = 1'b1;
    TS_D   = word;
    @(posedge TS_CLK);
    #(TS_LAUNCH);
    TS_VLD = 1'b0;
  endtask

  // In the test modes the TS_CLK domain runs on CLK, so capture-mode words go with CLK.
  task automatic send_test_words(input int count);
    for (int i = 0; i < count; i++) begin
      @(posedge CLK);
      #(TS_LAUNCH);
      TS_VLD = 1'b1;
      TS_D   = {i % 4 == 0, 2'(i % 4), 13'(300 + 11 * i)};
    end
    @(posedge CLK);
    #(TS_LAUNCH);
    TS_VLD = 1'b0;
  endtask

  // MODES
  task automatic enter_capture();
    @(posedge CLK);
    TEST_MODE  = 1'b1;
    period_now = TEST_PERIOD;
    repeat (20)
      @(posedge CLK);
  endtask

  task automatic leave_capture();
    @(posedge CLK);
    TEST_MODE  = 1'b0;
    period_now = clk_period;
    repeat (20)
      @(posedge CLK);
  endtask

  // CAPTURE-MODE RESET
  // A tester pulses RST_N between capture clocks with CLK stopped, and the pulse alone must
  // clear every register. Words are taken in capture mode first, so that both FIFO pointers and
  // their synchronized copies are away from 0 when the pulse comes. Case 1 stops CLK low with
  // TS_CLK stopped too, case 2 stops CLK high with TS_CLK running.
  task automatic capture_reset(input int number, input int words, input logic stop_level, input bit ts_stopped);
    string       what;
    int          high;
    int          irq_high;
    logic [15:0] flags;
    what = $sformatf("capture reset %0d", number);

    spi_write(ADDR_IRQ_MASK, 16'h0007);
    spi_write(ADDR_IDLE_CYCLES, 16'd64);
    spi_write(ADDR_WT_ADDR, 16'h0055);
    expect_register(ADDR_IDLE_CYCLES, 16'd64, {what, ", before the pulse"});
    expect_register(ADDR_WT_ADDR, 16'h0055, {what, ", before the pulse"});
    enter_capture();
    send_test_words(words);
    repeat (10)
      @(posedge CLK);

    clk_stop_level = stop_level;
    clk_run        = 1'b0;
    ts_run         = !ts_stopped;
    wait (CLK === stop_level);
    #(TEST_PERIOD / 4.0);
    RST_N = 1'b0;
    #(20.0);
    RST_N = 1'b1;
    #(20.0);
    clk_run = 1'b1;
    ts_run  = 1'b1;

    high     = 0;
    irq_high = 0;
    records  = 0;
    repeat (3000) begin
      @(posedge CLK);
      if (RES_VLD !== 1'b0)
        high++;
      if (IRQ !== 1'b0)
        irq_high++;
    end
    if (high != 0)
      fail($sformatf("%s: RES_VLD high for %0d cycles after RST_N pulsed in capture mode", what, high));
    if (irq_high != 0)
      fail($sformatf("%s: IRQ high for %0d cycles after RST_N pulsed in capture mode", what, irq_high));

    leave_capture();
    expect_register(ADDR_STATUS, 16'h0000, what);
    expect_register(ADDR_IRQ_STATUS, 16'h0000, what);
    expect_register(ADDR_IRQ_MASK, 16'h0000, what);
    expect_register(ADDR_IDLE_CYCLES, 16'h0400, what);
    expect_register(ADDR_WT_ADDR, 16'h0000, what);
    for (int counter = 0; counter < 4; counter++)
      expect_register(ADDR_CNT_RANGE + 7'(counter), 16'h0000, what);

    // The first pixel after the pulse is pixel 0 and gives one record.
    spi_write(ADDR_IDLE_CYCLES, 16'd64);
    records = 0;
    for (int i = 0; i < 9; i++)
      send_word({i == 0, 2'(i % 4), 13'(2000 + 5 * i)});
    for (int cycle = 0; cycle < 40000 && records == 0; cycle++)
      @(posedge CLK);
    repeat (200)
      @(posedge CLK);
    flags = last_record[15:0];
    if (records != 1)
      fail($sformatf("%s: %0d records for the first pixel after the pulse", what, records));
    else if (last_record[143:128] !== 16'd0 || flags[15] !== 1'b0 || flags[9:0] !== 10'd9)
      fail($sformatf("%s: first record after the pulse has pixel %0d and flags %04h", what,
                     last_record[143:128], flags));
    expect_register(ADDR_CNT_RANGE + 7'd3, 16'h0001, what);
    spi_write(ADDR_IRQ_STATUS, 16'h0007);
  endtask

  // WEIGHT TABLE
  // Table 0 is the only one in use with the reset thresholds.
  task automatic write_table();
    spi_write(ADDR_WT_ADDR, 16'h0000);
    for (int entry = 0; entry < 16; entry++)
      spi_write(ADDR_WT_DATA, 16'(100 + 37 * entry));
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 8.333;
    period_now    = clk_period;
    settings_done = 1'b1;

    repeat (10)
      @(posedge CLK);
    #1;
    RST_N = 1'b1;
    repeat (5)
      @(posedge TS_CLK);
    repeat (10)
      @(posedge CLK);
    expect_register(ADDR_ID, 16'h4C52, "after power-up");
    write_table();

    // +clock_stop= picks one case, low or high; without it both run
    if (!$value$plusargs("clock_stop=%s", clock_stop))
      clock_stop = "";
    if (clock_stop != "high")
      capture_reset(1, 12, 1'b0, 1'b1);
    if (clock_stop != "low")
      capture_reset(2, 7, 1'b1, 1'b0);

    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(2000000.0);
    fail("watchdog");
    $finish;
  end

endmodule
