// Unit bench of the reset synchronizer and its test-mode bypass.
`timescale 1ns/1ps
module reset_sync_tb;

  reg     clk = 1'b0;
  reg     clock_run = 1'b1;
  reg     rst_n = 1'b1;
  reg     test_mode = 1'b0;
  reg     test_rst_n = 1'b1;
  wire    rst_out_n;
  integer errors = 0;
  integer edges;
  integer k;

  always begin
    #4.1665;
    if (clock_run) begin
      clk = ~clk;
    end
  end

  lrp_reset_sync u_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (test_rst_n),
    .rst_out_n  (rst_out_n)
  );

  task expect_out(input value, input [255:0] what);
    begin
      if (rst_out_n !== value) begin
        $error("%0s: rst_out_n %b, expected %b", what, rst_out_n, value);
        errors = errors + 1;
      end
    end
  endtask

  // Rising CLK edges from now until rst_out_n rises, at most 10
  task count_release;
    begin
      edges = 0;
      while (rst_out_n !== 1'b1 && edges < 10) begin
        @(posedge clk);
        edges = edges + 1;
        #0.1;
      end
    end
  endtask

  initial begin
    // ASSERTION AND RELEASE
    #3;
    rst_n = 1'b0;
    #0.1;
    expect_out(1'b0, "assertion with the clock running");
    for (k = 0; k < 8; k = k + 1) begin
      rst_n = 1'b0;
      #20;
      @(posedge clk);
      #(0.5 + 1.0 * k);
      rst_n = 1'b1;
      #0.1;
      expect_out(1'b0, "at release");
      count_release;
      if (edges != 2) begin
        $error("released after %0d CLK edges, expected 2", edges);
        errors = errors + 1;
      end
      #3;
      rst_n = 1'b0;
      #0.1;
      expect_out(1'b0, "assertion between edges");
    end

    // STOPPED CLOCK
    rst_n = 1'b1;
    count_release;
    clock_run = 1'b0;
    #20;
    rst_n = 1'b0;
    #0.1;
    expect_out(1'b0, "assertion with the clock stopped");
    #20;
    rst_n = 1'b1;
    #50;
    expect_out(1'b0, "release with the clock stopped");
    clock_run = 1'b1;
    count_release;
    if (edges != 2) begin
      $error("released after %0d CLK edges once the clock ran, expected 2", edges);
      errors = errors + 1;
    end

    // TEST MODE
    // The bypass follows test_rst_n at once, whatever the synchronizer holds.
    clock_run = 1'b0;
    #20;
    test_mode = 1'b1;
    #0.1;
    expect_out(1'b1, "test mode entered");
    test_rst_n = 1'b0;
    #0.1;
    expect_out(1'b0, "test reset asserted");
    test_rst_n = 1'b1;
    #0.1;
    expect_out(1'b1, "test reset released with the clock stopped");
    rst_n = 1'b0;
    #0.1;
    expect_out(1'b1, "test mode with the synchronizer in reset");
    test_mode = 1'b0;
    #0.1;
    expect_out(1'b0, "functional mode with the synchronizer in reset");
    rst_n = 1'b1;
    clock_run = 1'b1;
    count_release;
    if (edges != 2) begin
      $error("released after %0d CLK edges after test mode, expected 2", edges);
      errors = errors + 1;
    end

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $error("watchdog");
    $finish;
  end

endmodule
