`timescale 1ns/1ps

module x_check_tb;

  localparam real CLK_PERIOD   = 8.333;
  localparam real TS_PERIOD    = 10.0;
  localparam real RESET_NS     = 40.0;  // four cycles of the slower of CLK and TS_CLK
  localparam int  AFTER_CYCLES = 400;

  // PADS
  logic        CLK       = 1'b0;
  logic        RST_N     = 1'b0;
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
  wire  [7:0]  RES_D;
  wire         IRQ;
  wire         MON_A;
  wire         MON_B;

  lrp_chip dut (
    .CLK       (CLK),
    .RST_N     (RST_N),
    .TS_CLK    (TS_CLK),
    .TS_VLD    (TS_VLD),
    .TS_D      (TS_D),
    .SCLK      (SCLK),
    .SPI_CS_N  (SPI_CS_N),
    .SPI_MOSI  (SPI_MOSI),
    .SPI_MISO  (SPI_MISO),
    .TEST_MODE (TEST_MODE),
    .SCAN_EN   (SCAN_EN),
    .RES_CLK   (RES_CLK),
    .RES_VLD   (RES_VLD),
    .RES_D     (RES_D),
    .IRQ       (IRQ),
    .MON_A     (MON_A),
    .MON_B     (MON_B)
  );

  // CLOCKS
  // SCLK stays low, as the SPI master leaves it between frames.
  always #(CLK_PERIOD / 2.0) CLK = ~CLK;
  always #(TS_PERIOD / 2.0) TS_CLK = ~TS_CLK;

  // JUDGING
  // Every digital output is judged on both CLK edges and wherever it changes, from the second CLK rising
  // edge with RST_N low. MON_A and MON_B are analog and left out.
  wire [11:0] outputs = {RES_CLK, RES_VLD, RES_D, IRQ, SPI_MISO};
  string      level = "rtl";
  bit         judging = 1'b0;
  int         samples = 0;
  int         unknown = 0;

  task automatic judge();
    samples++;
    if ($isunknown(outputs)) begin
      unknown++;
      if (unknown <= 5)
        $display("unknown at %0.3f ns: RES_CLK %b RES_VLD %b RES_D %b IRQ %b SPI_MISO %b", $realtime,
                 RES_CLK, RES_VLD, RES_D, IRQ, SPI_MISO);
    end
  endtask

  always @(posedge CLK or negedge CLK)
    if (judging)
      judge();

  always @(outputs)
    if (judging) begin
      #0.001;
      judge();
    end

  // POWER-UP
  // Registers start unknown, RST_N is low from the start and rises after the shortest reset.
  initial begin
    void'($value$plusargs("level=%s", level));
    repeat (2)
      @(posedge CLK);
    judging = 1'b1;
    #(RESET_NS - $realtime);
    RST_N = 1'b1;
    repeat (AFTER_CYCLES)
      @(posedge CLK);
    if (samples == 0)
      $display("FAIL x_check %s: no sample judged", level);
    else if (unknown)
      $display("FAIL x_check %s: %0d of %0d samples unknown", level, unknown, samples);
    else
      $display("PASS x_check %s: RES_CLK, RES_VLD, RES_D, IRQ and SPI_MISO known in %0d samples from the second CLK edge in reset to %0d CLK cycles after release",
               level, samples, AFTER_CYCLES);
    $finish;
  end

endmodule
