// Unit bench of the result port: record buffer, byte stream and RES_VLD framing.
`timescale 1ns/1ps
module result_port_tb;

  reg          clk = 1'b0;
  reg          rst_n = 1'b1;
  reg          rec_valid = 1'b0;
  wire         rec_ready;
  reg  [15:0]  rec_pixel_number = 16'h0000;
  reg  [15:0]  rec_range_a = 16'h0000;
  reg  [24:0]  rec_score_a = 25'h0000000;
  reg  [15:0]  rec_range_b = 16'h0000;
  reg  [24:0]  rec_score_b = 25'h0000000;
  reg  [15:0]  rec_background = 16'h0000;
  reg  [15:0]  rec_flags = 16'h0000;
  wire         buffer_full;
  wire         pending;
  wire         record_sent;
  wire         res_clk;
  wire         res_vld;
  wire [7:0]   res_d;

  integer      errors = 0;
  integer      seed = 1;

  always #4.1665 clk = ~clk;

  lrp_result_port u_port (
    .clk              (clk),
    .rst_n            (rst_n),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_pixel_number (rec_pixel_number),
    .rec_range_a      (rec_range_a),
    .rec_score_a      (rec_score_a),
    .rec_range_b      (rec_range_b),
    .rec_score_b      (rec_score_b),
    .rec_background   (rec_background),
    .rec_flags        (rec_flags),
    .buffer_full      (buffer_full),
    .pending          (pending),
    .record_sent      (record_sent),
    .res_clk          (res_clk),
    .res_vld          (res_vld),
    .res_d            (res_d)
  );

  // EXPECTED BYTES

  reg  [143:0] expected [0:4095];
  integer      pushed = 0;
  integer      popped = 0;
  integer      sent_pulses = 0;
  integer      full_seen = 0;

  task offer_record(input integer gap);
    begin
      repeat (gap) @(posedge clk);
      #0.1;
      rec_pixel_number = $urandom(seed);
      rec_range_a = $urandom(seed);
      rec_score_a = $urandom(seed);
      rec_range_b = $urandom(seed);
      rec_score_b = $urandom(seed);
      rec_background = $urandom(seed);
      rec_flags = $urandom(seed);
      expected[pushed % 4096] = {rec_pixel_number, rec_range_a, 7'd0, rec_score_a, rec_range_b, 7'd0, rec_score_b,
                                 rec_background, rec_flags};
      rec_valid = 1'b1;
      @(posedge clk);
      while (!rec_ready) begin
        @(posedge clk);
      end
      pushed = pushed + 1;
      #0.1;
      rec_valid = 1'b0;
    end
  endtask

  // PORT MONITOR
  // The board samples on RES_CLK rising; the bench samples in the middle of the bit on falling.

  reg  [143:0] shift;
  integer      high_cycles = 0;

  always @(negedge res_clk) begin
    if (!rst_n) begin
      high_cycles = 0;
    end else if (res_vld) begin
      shift = {shift[135:0], res_d};
      high_cycles = high_cycles + 1;
    end else begin
      if (res_d != 8'h00) begin
        $error("RES_D 0x%02h while RES_VLD is low", res_d);
        errors = errors + 1;
      end
      if (high_cycles != 0) begin
        if (high_cycles != 18) begin
          $error("RES_VLD high for %0d cycles", high_cycles);
          errors = errors + 1;
        end else if (popped >= pushed) begin
          $error("record sent that was never given");
          errors = errors + 1;
        end else if (shift != expected[popped % 4096]) begin
          $error("record %0d sent as %h, expected %h", popped, shift, expected[popped % 4096]);
          errors = errors + 1;
        end
        popped = popped + 1;
      end
      high_cycles = 0;
    end
  end

  always @(posedge clk) begin
    if (record_sent) sent_pulses = sent_pulses + 1;
    if (buffer_full) full_seen = full_seen + 1;
  end

  task drain;
    begin
      repeat (100) @(posedge clk);
      if (pending || popped != pushed || sent_pulses != pushed) begin
        $error("%0d records given, %0d sent, %0d record events, pending %0d", pushed, popped, sent_pulses, pending);
        errors = errors + 1;
      end
    end
  endtask

  integer k;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    #1;
    rst_n = 1'b0;
    #30;
    rst_n = 1'b1;
    if (res_vld || res_d != 8'h00) begin
      $error("RES port active after reset");
      errors = errors + 1;
    end

    // One record alone, then back-to-back records that fill the buffer
    offer_record(3);
    drain;
    for (k = 0; k < 30; k = k + 1) begin
      offer_record(0);
    end
    drain;
    if (full_seen == 0) begin
      $error("the buffer never filled");
      errors = errors + 1;
    end

    // Records at random spacing
    for (k = 0; k < 200; k = k + 1) begin
      offer_record($urandom(seed) % 60);
    end
    drain;

    // RST_N in the middle of a record ends it at once
    fork
      begin
        offer_record(0);
        offer_record(0);
      end
      begin
        repeat (20 + $urandom(seed) % 10) @(posedge clk);
        #1.3;
        rst_n = 1'b0;
      end
    join
    #2;
    if (res_vld || res_d != 8'h00 || pending) begin
      $error("RES port or buffer active during reset");
      errors = errors + 1;
    end
    #40;
    rst_n = 1'b1;
    high_cycles = 0;
    popped = pushed;
    sent_pulses = pushed;
    offer_record(0);
    offer_record(0);
    drain;

    if (errors == 0) begin
      $display("result_port_tb: %0d records sent", popped);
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
