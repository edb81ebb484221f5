// Unit bench of the timestamp capture and FIFO across asynchronous clocks.
`timescale 1ns/1ps
module ts_fifo_tb;

  reg         clk = 1'b0;
  reg         ts_clk = 1'b0;
  reg         rst_n = 1'b1;
  reg         ts_vld = 1'b0;
  reg  [15:0] ts_d = 16'h0000;
  reg         soft_reset = 1'b0;
  reg         read_enable = 1'b1;
  wire        clk_rst_n;
  wire        ts_rst_n;
  wire        capture_valid;
  wire [15:0] capture_word;
  wire        read_valid;
  wire [15:0] read_word;
  wire        read;

  real        ts_half = 5.0;
  integer     errors = 0;
  integer     sent = 0;
  integer     received = 0;
  integer     expected_next = 0;
  reg         resync = 1'b0;
  integer     seed = 1;

  always #4.1665 clk = ~clk;
  always #(ts_half) ts_clk = ~ts_clk;

  lrp_reset_sync u_clk_reset (.clk(clk), .rst_n(rst_n), .test_mode(1'b0), .test_rst_n(rst_n), .rst_out_n(clk_rst_n));
  lrp_reset_sync u_ts_reset (.clk(ts_clk), .rst_n(rst_n), .test_mode(1'b0), .test_rst_n(clk_rst_n), .rst_out_n(ts_rst_n));

  lrp_ts_capture u_capture (
    .ts_clk     (ts_clk),
    .ts_rst_n   (ts_rst_n),
    .ts_vld     (ts_vld),
    .ts_d       (ts_d),
    .word_valid (capture_valid),
    .word       (capture_word)
  );

  lrp_ts_fifo u_fifo (
    .ts_clk      (ts_clk),
    .ts_rst_n    (ts_rst_n),
    .write_valid (capture_valid),
    .write_word  (capture_word),
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .soft_reset  (soft_reset),
    .read        (read),
    .read_valid  (read_valid),
    .read_word   (read_word)
  );

  assign read = read_enable & read_valid;

  // READ CHECK
  // Words carry a running number; after a flush or reset the stream may restart at any later number.
  always @(posedge clk) begin
    if (read & clk_rst_n & ~soft_reset) begin
      if (resync) begin
        if (read_word < expected_next[15:0]) begin
          $error("word %0d after a flush is older than %0d", read_word, expected_next);
          errors = errors + 1;
        end
        expected_next = read_word + 1;
        resync = 1'b0;
      end else if (read_word != expected_next[15:0]) begin
        $error("read %0d, expected %0d", read_word, expected_next);
        errors = errors + 1;
        expected_next = read_word + 1;
      end else begin
        expected_next = expected_next + 1;
      end
      received = received + 1;
    end
  end

  // TS_D changes 1 to 4.5 ns after the TS_CLK edge
  task send_word(input [15:0] word);
    begin
      @(posedge ts_clk);
      #(1.0 + ($urandom(seed) % 35) / 10.0);
      ts_vld = 1'b1;
      ts_d = word;
      sent = sent + 1;
    end
  endtask

  task idle_cycles(input integer count);
    integer i;
    begin
      for (i = 0; i < count; i = i + 1) begin
        @(posedge ts_clk);
        #1.5;
        ts_vld = 1'b0;
        ts_d = $urandom(seed);
      end
    end
  endtask

  task burst(input integer count, input integer gap_percent);
    integer i;
    begin
      for (i = 0; i < count; i = i + 1) begin
        if (($urandom(seed) % 100) < gap_percent) begin
          idle_cycles(1 + $urandom(seed) % 3);
        end
        send_word(sent[15:0]);
      end
      idle_cycles(3);
    end
  endtask

  task wait_drained;
    begin
      repeat (20) @(posedge clk);
      if (read_valid) begin
        $error("FIFO not empty after drain");
        errors = errors + 1;
      end
    end
  endtask

  integer round;
  integer first_edge;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    ts_half = 4.6 + ($urandom(seed) % 90) / 100.0;
    $display("TS_CLK half period %0.2f ns, seed %0d", ts_half, seed);
    #1;
    rst_n = 1'b0;
    #22.7;
    rst_n = 1'b1;

    // First word on the fifth TS_CLK edge after RST_N rises
    idle_cycles(3);
    burst(200, 30);
    wait_drained;
    if (received != sent) begin
      $error("received %0d of %0d words", received, sent);
      errors = errors + 1;
    end

    // Back-to-back words at full rate
    burst(500, 0);
    wait_drained;

    // Reader held off: 16 words fit, later ones are refused
    read_enable = 1'b0;
    burst(24, 0);
    repeat (10) @(posedge clk);
    read_enable = 1'b1;
    repeat (40) @(posedge clk);
    if (expected_next != sent - 8) begin
      $error("stalled FIFO gave up to word %0d, expected %0d", expected_next, sent - 8);
      errors = errors + 1;
    end
    expected_next = sent;

    // Soft reset in mid-traffic, at every phase, with the reader pausing as ingest does
    for (round = 0; round < 40; round = round + 1) begin
      read_enable = (round % 4) != 0;
      fork
        burst(30, 20);
        begin
          repeat (5 + round % 12) @(posedge clk);
          #0.5;
          soft_reset = 1'b1;
          resync = 1'b1;
          @(posedge clk);
          #0.5;
          soft_reset = 1'b0;
          read_enable = 1'b1;
        end
      join
      wait_drained;
      if (expected_next != sent) begin
        $error("after a soft reset the stream ended at %0d, expected %0d", expected_next, sent);
        errors = errors + 1;
      end
    end

    // Words waiting in the FIFO are discarded by a soft reset
    read_enable = 1'b0;
    burst(6, 0);
    repeat (8) @(posedge clk);
    #0.5;
    soft_reset = 1'b1;
    @(posedge clk);
    #0.5;
    soft_reset = 1'b0;
    if (read_valid) begin
      $error("soft reset left words in the FIFO");
      errors = errors + 1;
    end
    read_enable = 1'b1;
    expected_next = sent;
    burst(8, 0);
    wait_drained;
    if (expected_next != sent) begin
      $error("after a flush of waiting words the stream ended at %0d, expected %0d", expected_next, sent);
      errors = errors + 1;
    end

    // RST_N in mid-traffic, then words from the fifth TS_CLK edge
    for (round = 0; round < 20; round = round + 1) begin
      fork
        burst(30, 10);
        begin
          repeat (3 + round) @(posedge ts_clk);
          #(($urandom(seed) % 100) / 10.0);
          rst_n = 1'b0;
          resync = 1'b1;
          #(3.0 + ($urandom(seed) % 40));
          rst_n = 1'b1;
        end
      join
      idle_cycles(4);
      burst(40, 10);
      wait_drained;
      if (expected_next != sent) begin
        $error("after RST_N the stream ended at %0d, expected %0d", expected_next, sent);
        errors = errors + 1;
      end
    end

    // Words offered while RST_N is low are ignored
    rst_n = 1'b0;
    resync = 1'b1;
    burst(10, 0);
    #20;
    if (read_valid) begin
      $error("FIFO holds words taken during reset");
      errors = errors + 1;
    end
    rst_n = 1'b1;
    idle_cycles(3);
    first_edge = sent;
    burst(10, 0);
    wait_drained;
    if (expected_next != sent || expected_next - 10 != first_edge) begin
      $error("first burst after reset ended at %0d, expected %0d", expected_next, sent);
      errors = errors + 1;
    end

    if (errors == 0) begin
      $display("ts_fifo_tb: %0d words sent, %0d received", sent, received);
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("watchdog");
    $finish;
  end

endmodule
