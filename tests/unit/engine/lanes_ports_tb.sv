`timescale 1ns/1ps

module lanes_ports_tb;

  localparam int LANES     = 20;    // the partition's own default
  localparam int PAIRS     = LANES / 2;
  localparam int PAIR_BITS = $clog2(PAIRS);
  localparam int ROUNDS    = 3;

  // PASS KINDS
  localparam int FINE_TWO       = 0;
  localparam int COARSE_FLAT    = 1;
  localparam int COARSE_SHAPED  = 2;   // coarse window with a table that is not flat
  localparam int FINE_ONE_GAPS  = 3;   // some lanes disabled
  localparam int ONE_ENTRY      = 4;   // the previous table with one entry rewritten
  localparam int KINDS          = 5;

  real         clk_period = 8.333;
  int unsigned seed       = 1;
  logic [3:0]  revision   = 4'h0;   // the partition's metal revision, from +metal_revision= in hexadecimal

  logic                 clk            = 1'b0;
  logic                 rst_n          = 1'b0;
  logic                 bc_valid       = 1'b0;
  logic                 bc_first       = 1'b0;
  logic                 bc_last        = 1'b0;
  logic [1:0]           bc_shift       = 2'd0;
  logic [1:0]           bc_period      = 2'd0;
  logic [12:0]          bc_bin         = 13'd0;
  logic                 ph_write       = 1'b0;
  logic [PAIR_BITS-1:0] ph_pair        = '0;
  logic [51:0]          ph_even        = '0;
  logic [51:0]          ph_odd         = '0;
  logic                 ph_even_enable = 1'b0;
  logic                 ph_odd_enable  = 1'b0;
  logic [12:0]          period [4];
  logic                 wt_write       = 1'b0;
  logic                 wt_all         = 1'b0;
  logic [3:0]           wt_entry       = 4'd0;
  logic [15:0]          wt_data        = 16'd0;
  logic [PAIR_BITS-1:0] sc_pair        = '0;
  wire  [24:0]          sc_even;
  wire  [24:0]          sc_odd;
  wire  [3:0]           metal_revision;
  wire  [7:0]           scan_out;

  lrp_lanes dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .bc_valid       (bc_valid),
    .bc_first       (bc_first),
    .bc_last        (bc_last),
    .bc_shift       (bc_shift),
    .bc_period      (bc_period),
    .bc_bin         (bc_bin),
    .ph_write       (ph_write),
    .ph_pair        (ph_pair),
    .ph_even        (ph_even),
    .ph_odd         (ph_odd),
    .ph_even_enable (ph_even_enable),
    .ph_odd_enable  (ph_odd_enable),
    .cfg_period0    (period[0]),
    .cfg_period1    (period[1]),
    .cfg_period2    (period[2]),
    .cfg_period3    (period[3]),
    .wt_write       (wt_write),
    .wt_all         (wt_all),
    .wt_entry       (wt_entry),
    .wt_data        (wt_data),
    .sc_pair        (sc_pair),
    .sc_even        (sc_even),
    .sc_odd         (sc_odd),
    .metal_revision (metal_revision),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  bit settings_done = 1'b0;

  initial begin
    wait (settings_done);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // METAL REVISION
  // The revision is a constant of the layout, so it must hold in reset and in every cycle after.
  int revision_checks = 0;
  bit revision_failed = 1'b0;

  always @(negedge clk) begin
    revision_checks++;
    if (metal_revision !== revision && !revision_failed) begin
      revision_failed = 1'b1;
      fail($sformatf("metal_revision %b, expected %b", metal_revision, revision));
    end
  end

  // PASS DESCRIPTION
  int          kind;
  int          shift;
  int          words;
  int          length;
  int          candidate [LANES];
  bit          enabled [LANES];
  logic [15:0] weight [16];
  int          rewritten;               // entry written alone for ONE_ENTRY
  int          word_period [512];
  int          word_bin [512];
  int          expected [LANES];        // what the score registers hold
  int          errors = 0;
  int          checked = 0;

  function automatic int modulo(input int value, input int base);
    int r;
    r = value % base;
    return r < 0 ? r + base : r;
  endfunction

  function automatic int window_start(input int lane, input int p);
    return modulo(candidate[lane] - (8 << shift), period[p]);
  endfunction

  function automatic void fail(input string reason);
    errors++;
    $display("BENCH FAIL %s (at %0t)", reason, $realtime);
    $error("%s", reason);
  endfunction

  // Half the words fall in the window of a random lane, the rest anywhere. For ONE_ENTRY they
  // fall on the last entry or on the rewritten one, so both show in the scores.
  function automatic void build_pass(input int pass_kind);
    int base;
    int step;
    int lane;
    int p;
    int offset;
    int entry;
    kind  = pass_kind;
    shift = (kind == COARSE_FLAT || kind == COARSE_SHAPED) ? 2 : (kind == FINE_ONE_GAPS) ? 1 : 0;
    if (kind == ONE_ENTRY)
      shift = $urandom_range(0, 2);
    step  = shift == 2 ? 64 : shift == 1 ? 7 : 1;
    words = $urandom_range(12, 90);
    length = words < 24 ? 24 : words;
    base  = $urandom_range(0, 65535 + 100) - 100;
    for (int l = 0; l < LANES; l++) begin
      candidate[l] = base + step * l;
      enabled[l]   = candidate[l] >= 0 && candidate[l] <= 65535;
      if (kind == FINE_ONE_GAPS && $urandom_range(0, 3) == 0)
        enabled[l] = 1'b0;
    end
    if (kind == ONE_ENTRY) begin
      rewritten = $urandom_range(0, 14);
      weight[rewritten] = 16'($urandom_range(1, 65535));
    end else if (kind == COARSE_FLAT) begin
      weight[0] = 16'($urandom_range(1, 65535));
      for (int k = 1; k < 16; k++)
        weight[k] = weight[0];
    end else begin
      for (int k = 0; k < 16; k++)
        weight[k] = 16'($urandom_range(0, 65535));
    end
    for (int k = 0; k < words; k++) begin
      p = $urandom_range(0, 3);
      word_period[k] = p;
      if ($urandom_range(0, 1) == 1) begin
        lane = $urandom_range(0, LANES - 1);
        if (kind == ONE_ENTRY) begin
          entry  = $urandom_range(0, 1) == 1 ? 15 : rewritten;
          offset = (entry << shift) + $urandom_range(0, (1 << shift) - 1);
        end else begin
          offset = $urandom_range(0, (16 << shift) - 1);
        end
        word_bin[k] = modulo(window_start(lane, p) + offset, period[p]);
      end else begin
        word_bin[k] = $urandom_range(0, period[p] - 1);
      end
    end
  endfunction

  function automatic int lane_score(input int lane);
    int total;
    int d;
    total = 0;
    if (enabled[lane])
      for (int k = 0; k < words; k++) begin
        d = modulo(word_bin[k] - window_start(lane, word_period[k]), period[word_period[k]]);
        if (d < (16 << shift))
          total += weight[d >> shift];
      end
    return total;
  endfunction

  // SHADOW WRITES
  task automatic write_phase();
    for (int j = 0; j < PAIRS; j++) begin
      @(posedge clk);
      #1;
      ph_write = 1'b1;
      ph_pair  = PAIR_BITS'(j);
      for (int p = 0; p < 4; p++) begin
        ph_even[p * 13 +: 13] = 13'(window_start(2 * j, p));
        ph_odd[p * 13 +: 13]  = 13'(window_start(2 * j + 1, p));
      end
      ph_even_enable = enabled[2 * j];
      ph_odd_enable  = enabled[2 * j + 1];
    end
    @(posedge clk);
    #1;
    ph_write = 1'b0;
  endtask

  task automatic write_entry(input bit all, input int entry, input logic [15:0] data);
    @(posedge clk);
    #1;
    wt_write = 1'b1;
    wt_all   = all;
    wt_entry = 4'(entry);
    wt_data  = data;
    @(posedge clk);
    #1;
    wt_write = 1'b0;
    wt_all   = 1'b0;
  endtask

  task automatic write_table();
    if (kind == COARSE_FLAT)
      write_entry(1'b1, 0, weight[0]);
    else if (kind == ONE_ENTRY)
      write_entry(1'b0, rewritten, weight[rewritten]);
    else
      for (int k = 0; k < 16; k++)
        write_entry(1'b0, k, weight[k]);
  endtask

  // BROADCAST
  // The last cycle loads the score registers five edges after it is driven, so the scores are
  // judged from the eighth edge on.
  task automatic run_pass();
    for (int n = 0; n < length; n++) begin
      @(posedge clk);
      #1;
      bc_first  = n == 0;
      bc_last   = n == length - 1;
      bc_shift  = 2'(shift);
      bc_valid  = n < words;
      bc_period = n < words ? 2'(word_period[n]) : 2'($urandom);
      bc_bin    = n < words ? 13'(word_bin[n]) : 13'($urandom);
    end
    @(posedge clk);
    #1;
    bc_first = 1'b0;
    bc_last  = 1'b0;
    bc_valid = 1'b0;
    bc_bin   = 13'($urandom);
    for (int l = 0; l < LANES; l++)
      expected[l] = lane_score(l);
    repeat (7)
      @(posedge clk);
  endtask

  // Every pair through the drain select, against what the score registers must hold.
  task automatic check_scores(input string what);
    for (int j = 0; j < PAIRS; j++) begin
      #1;
      sc_pair = PAIR_BITS'(j);
      #1;
      checked += 2;
      if (sc_even !== 25'(expected[2 * j]) || sc_odd !== 25'(expected[2 * j + 1]))
        fail($sformatf("%s, kind %0d, pair %0d: scores %0d %0d, expected %0d %0d", what, kind, j,
                       sc_even, sc_odd, expected[2 * j], expected[2 * j + 1]));
    end
  endtask

  task automatic pass_of(input int pass_kind, input string what);
    build_pass(pass_kind);
    fork
      write_phase();
      write_table();
    join
    run_pass();
    check_scores(what);
  endtask

  // The shortest reset of the partition, four cycles with the clock running, clears every
  // score register, the shadow and active sets and both tables.
  task automatic apply_reset();
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    #0.5;
    for (int l = 0; l < LANES; l++)
      expected[l] = 0;
    check_scores("scores in reset");
    repeat (4)
      @(posedge clk);
    #1;
    rst_n = 1'b1;
    check_scores("scores after reset");
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 8.333;
    if (!$value$plusargs("metal_revision=%h", revision))
      revision = 4'h0;
    void'($urandom(seed));
    period[0] = 13'd1024;
    period[1] = 13'd8191;
    period[2] = 13'd3001;
    period[3] = 13'd5003;
    settings_done = 1'b1;

    repeat (3)
      @(posedge clk);
    #1;
    rst_n = 1'b1;
    for (int l = 0; l < LANES; l++)
      expected[l] = 0;
    check_scores("scores after the first reset");

    for (int round = 0; round < ROUNDS; round++) begin
      for (int k = 0; k < KINDS; k++)
        pass_of(k, $sformatf("round %0d", round));
      apply_reset();
      pass_of(FINE_TWO, $sformatf("first pass after reset, round %0d", round));
    end

    if (revision_checks == 0)
      fail("metal_revision never checked");
    if (errors == 0 && checked == 2 * PAIRS * (ROUNDS * (KINDS + 3) + 1))
      $display("BENCH PASS");
    else if (errors == 0)
      fail($sformatf("%0d scores checked", checked));
    $finish;
  end

  initial begin
    #(200000.0);
    fail("watchdog");
    $finish;
  end

endmodule
