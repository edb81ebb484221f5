// Unit testbench of the lane partition against a direct score computation.
`timescale 1ns/1ps
module lanes_tb;

  parameter LANES = 16;
  localparam PAIRS = LANES / 2;
  localparam PAIR_BITS = $clog2(LANES / 2);
  localparam PASSES = 40;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  always #4.1665 clk = ~clk;

  reg                  bc_valid = 0;
  reg                  bc_first = 0;
  reg                  bc_last = 0;
  reg  [1:0]           bc_shift = 0;
  reg  [1:0]           bc_period = 0;
  reg  [12:0]          bc_bin = 0;
  reg                  ph_write = 0;
  reg  [PAIR_BITS-1:0] ph_pair = 0;
  reg  [51:0]          ph_even = 0;
  reg  [51:0]          ph_odd = 0;
  reg                  ph_even_enable = 0;
  reg                  ph_odd_enable = 0;
  reg  [12:0]          period [0:3];
  reg                  wt_write = 0;
  reg                  wt_all = 0;
  reg  [3:0]           wt_entry = 0;
  reg  [15:0]          wt_data = 0;
  reg  [PAIR_BITS-1:0] sc_pair = 0;
  wire [24:0]          sc_even;
  wire [24:0]          sc_odd;
  wire [7:0]           scan_out;

  lrp_lanes #(.LANES(LANES)) dut (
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

  // PASS DESCRIPTIONS
  integer shift_of [0:PASSES];
  integer length_of [0:PASSES];
  integer words_of [0:PASSES];
  integer candidate [0:PASSES][0:LANES-1];
  integer weight [0:PASSES][0:15];
  integer word_period [0:PASSES][0:511];
  integer word_bin [0:PASSES][0:511];
  integer expected [0:PASSES][0:LANES-1];
  integer errors = 0;
  integer checked = 0;

  function integer modulo(input integer value, input integer base);
    integer r;
    begin
      r = value % base;
      if (r < 0) r = r + base;
      modulo = r;
    end
  endfunction

  function integer window_start(input integer pass, input integer lane, input integer p);
    window_start = modulo(candidate[pass][lane] - (8 << shift_of[pass]), period[p]);
  endfunction

  function integer lane_enabled(input integer pass, input integer lane);
    lane_enabled = (candidate[pass][lane] >= 0) && (candidate[pass][lane] <= 65535);
  endfunction

  task automatic build_pass(input integer pass);
    integer lane, k, d, p, total, flat, base, top;
    begin
      shift_of[pass] = $urandom_range(0, 2);
      words_of[pass] = (pass % 7 == 3) ? $urandom_range(1, 6) : $urandom_range(10, 90);
      length_of[pass] = (words_of[pass] < 24) ? 24 : words_of[pass];
      flat = (pass % 5 == 0);
      top = $urandom_range(1000, 65535);
      for (k = 0; k < 16; k = k + 1) weight[pass][k] = flat ? top : $urandom_range(0, 65535);
      // A true signal near one range, so some lanes score well.
      base = $urandom_range(0, 65535) - 100;
      for (lane = 0; lane < LANES; lane = lane + 1)
        candidate[pass][lane] = base + lane * (1 << shift_of[pass]) * 3;
      for (k = 0; k < words_of[pass]; k = k + 1) begin
        p = $urandom_range(0, 3);
        word_period[pass][k] = p;
        if ($urandom_range(0, 1))
          word_bin[pass][k] = modulo(base + $urandom_range(0, 60), period[p]);
        else
          word_bin[pass][k] = $urandom_range(0, period[p] - 1);
      end
      for (lane = 0; lane < LANES; lane = lane + 1) begin
        total = 0;
        if (lane_enabled(pass, lane))
          for (k = 0; k < words_of[pass]; k = k + 1) begin
            p = word_period[pass][k];
            d = modulo(word_bin[pass][k] - window_start(pass, lane, p), period[p]);
            if (d < (16 << shift_of[pass])) total = total + weight[pass][d >> shift_of[pass]];
          end
        expected[pass][lane] = total;
      end
    end
  endtask

  // SHADOW WRITES
  // Writes for a pass start two cycles after the previous pass's first cycle
  // left bc_*, which is after that pass's active sets were loaded.
  task automatic write_phase(input integer pass);
    integer j, p;
    begin
      for (j = 0; j < PAIRS; j = j + 1) begin
        @(posedge clk);
        #1;
        ph_write = 1;
        ph_pair = j;
        for (p = 0; p < 4; p = p + 1) begin
          ph_even[p * 13 +: 13] = window_start(pass, 2 * j, p);
          ph_odd[p * 13 +: 13] = window_start(pass, 2 * j + 1, p);
        end
        ph_even_enable = lane_enabled(pass, 2 * j);
        ph_odd_enable = lane_enabled(pass, 2 * j + 1);
      end
      @(posedge clk);
      #1;
      ph_write = 0;
    end
  endtask

  task automatic write_table(input integer pass);
    integer k;
    begin
      @(posedge clk);
      if (pass % 5 == 0) begin
        #1;
        wt_write = 1;
        wt_all = 1;
        wt_data = weight[pass][0];
        @(posedge clk);
      end else begin
        for (k = 0; k < 16; k = k + 1) begin
          #1;
          wt_write = 1;
          wt_all = 0;
          wt_entry = k;
          wt_data = weight[pass][k];
          @(posedge clk);
        end
      end
      #1;
      wt_write = 0;
      wt_all = 0;
    end
  endtask

  // BROADCAST
  event pass_started;
  event pass_ended;

  task automatic run_pass(input integer pass);
    integer n;
    begin
      for (n = 0; n < length_of[pass]; n = n + 1) begin
        @(posedge clk);
        #1;
        bc_first = (n == 0);
        bc_last = (n == length_of[pass] - 1);
        bc_shift = shift_of[pass];
        bc_valid = (n < words_of[pass]);
        if (n < words_of[pass]) begin
          bc_period = word_period[pass][n];
          bc_bin = word_bin[pass][n];
        end else begin
          bc_bin = $urandom;
        end
        if (n == 0) -> pass_started;
      end
      -> pass_ended;
      @(posedge clk);
      #1;
      bc_first = 0;
      bc_last = 0;
      bc_valid = 0;
    end
  endtask

  // DRAIN
  // The last cycle left bc_* in the cycle before pass_ended was seen and loads
  // the score registers four edges later, so pair j is read in cycle 5 + j.
  task automatic drain_pass(input integer pass);
    integer j, lane;
    begin
      repeat (4) @(posedge clk);
      for (j = 0; j < PAIRS; j = j + 1) begin
        @(posedge clk);
        #1;
        sc_pair = j;
        #2;
        for (lane = 2 * j; lane <= 2 * j + 1; lane = lane + 1) begin
          checked = checked + 1;
          if (((lane % 2) ? sc_odd : sc_even) !== expected[pass][lane][24:0]) begin
            errors = errors + 1;
            $display("pass %0d lane %0d: score %0d, expected %0d", pass, lane,
                     (lane % 2) ? sc_odd : sc_even, expected[pass][lane]);
          end
        end
      end
    end
  endtask

  integer pass;

  initial begin
    period[0] = 1024;
    period[1] = 8191;
    period[2] = 3001;
    period[3] = 5000;
    for (pass = 0; pass <= PASSES; pass = pass + 1) build_pass(pass);
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1;
    fork
      write_phase(0);
      write_table(0);
    join
    for (pass = 0; pass < PASSES; pass = pass + 1) begin
      fork
        run_pass(pass);
        begin
          @(pass_started);
          repeat (2) @(posedge clk);
          fork
            write_phase(pass + 1);
            write_table(pass + 1);
          join
        end
        begin
          @(pass_ended);
          drain_pass(pass);
        end
      join_any
      @(pass_ended);
    end
    repeat (20) @(posedge clk);
    if (errors == 0 && checked == PASSES * LANES) $display("BENCH PASS (%0d lane scores)", checked);
    else $display("BENCH FAIL (%0d errors, %0d checked)", errors, checked);
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
