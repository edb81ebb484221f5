`timescale 1ns/1ps

module lrp_chip_tb;

  // REGISTER MAP
  localparam logic [6:0] ADDR_ID          = 7'h00;
  localparam logic [6:0] ADDR_CTRL        = 7'h01;
  localparam logic [6:0] ADDR_STATUS      = 7'h02;
  localparam logic [6:0] ADDR_IRQ_STATUS  = 7'h03;
  localparam logic [6:0] ADDR_IRQ_MASK    = 7'h04;
  localparam logic [6:0] ADDR_REVISION    = 7'h05;
  localparam logic [6:0] ADDR_PERIOD0     = 7'h08;
  localparam logic [6:0] ADDR_IDLE_CYCLES = 7'h0C;
  localparam logic [6:0] ADDR_SEP         = 7'h0D;
  localparam logic [6:0] ADDR_BG_K0       = 7'h10;
  localparam logic [6:0] ADDR_BG_THR0     = 7'h20;
  localparam logic [6:0] ADDR_WT_ADDR     = 7'h30;
  localparam logic [6:0] ADDR_WT_DATA     = 7'h31;
  localparam logic [6:0] ADDR_CNT_RANGE   = 7'h38;
  localparam logic [6:0] ADDR_CNT_PIXDROP = 7'h3A;
  localparam logic [6:0] ADDR_CNT_RECORD  = 7'h3B;

  localparam logic [15:0] CHIP_ID = 16'h4C52;

  localparam int IRQ_RECORD     = 1;
  localparam int IRQ_PIXEL_DROP = 2;
  localparam int IRQ_WORD_DROP  = 4;

  // ENGINE CONSTANTS
  localparam int LANES     = 20;
  localparam int FINE_STEP = (128 + LANES - 1) / LANES;
  localparam int MAX_WORDS = 512;
  localparam int BANKS     = 4;

  // DESIGN UNDER TEST
  // +words=1024 selects the derivative's cap, record layout and counter clear.
  int max_words  = MAX_WORDS;
  bit derivative = 1'b0;

  // PAD TIMING
  localparam real TS_PERIOD  = 10.0;
  localparam real TS_LAUNCH  = 3.0;    // after TS_CLK rising, inside the board's 1.0 to 4.5 ns window
  localparam real SCLK_HALF  = 20.0;
  localparam real MOSI_DELAY = 3.0;    // after SCLK falling
  localparam real CS_HIGH    = 40.0;   // shortest SPI_CS_N high time between frames

  typedef struct packed {
    logic [15:0] pixel;
    logic [15:0] range_a;
    logic [31:0] score_a;
    logic [15:0] range_b;
    logic [31:0] score_b;
    logic [15:0] background;
    logic [15:0] flags;
  } record_t;

  // ------------------------------------------------------------------
  // REFERENCE MODEL
  // ------------------------------------------------------------------

  // Register file as the host sees it, pixel framing as ingest does it, and the estimator.
  class lrp_reference;
    real         clk_period;
    int          period [4];
    int          idle;
    int          sep;
    int          k [4];
    int          thr [15];
    int          mask;
    int          wt_address;
    logic [15:0] weight [256];
    logic [15:0] revision;

    bit          open;
    bit          dropped;
    int          number;
    logic [14:0] words [$];
    bit          cap;
    int          n [4];
    bit          drop_whole [int];
    int          count_range;
    int          count_cap;
    int          count_pixdrop;
    record_t     records [$];
    int          coarse [1024];

    function new(real clk);
      clk_period = clk;
      reset_registers();
    endfunction

    function void reset_registers();
      foreach (period[p]) begin
        period[p] = 16'h1FFF;
        k[p]      = 16'h0010;
      end
      foreach (thr[i])
        thr[i] = 16'hFFFF;
      idle       = 16'h0400;
      sep        = 16'h0010;
      mask       = 0;
      wt_address = 0;
      restart();
    endfunction

    // Pixel framing restarts after RST_N and after a soft reset.
    function void restart();
      open          = 1'b0;
      dropped       = 1'b0;
      number        = 0;
      count_range   = 0;
      count_cap     = 0;
      count_pixdrop = 0;
      words.delete();
      records.delete();
      drop_whole.delete();
    endfunction

    function void write(logic [6:0] address, logic [15:0] data);
      logic [15:0] value;
      case (address) inside
        7'h04: mask = data & 16'h0007;
        [7'h08:7'h0B]: begin
          value = data & 16'h1FFF;
          period[address - 7'h08] = value < 1024 ? 1024 : value;
        end
        7'h0C: idle = data;
        7'h0D: sep = (data & 16'h01FF) == 0 ? 1 : (data & 16'h01FF);
        [7'h10:7'h13]: k[address - 7'h10] = data & 16'h00FF;
        [7'h20:7'h2E]: thr[address - 7'h20] = data;
        7'h30: wt_address = data & 16'h00FF;
        7'h31: begin
          weight[wt_address] = data;
          wt_address = (wt_address + 1) & 8'hFF;
        end
        default: ;
      endcase
    endfunction

    // Read value of a register that holds still without traffic; -1 for STATUS, IRQ_STATUS,
    // WT_DATA and the counters, which the tests judge themselves.
    function int read_value(logic [6:0] address);
      case (address) inside
        7'h00:          return 16'h4C52;
        7'h01:          return 0;
        7'h04:          return mask;
        7'h05:          return revision;
        [7'h08:7'h0B]:  return period[address - 7'h08];
        7'h0C:          return idle;
        7'h0D:          return sep;
        [7'h10:7'h13]:  return k[address - 7'h10];
        [7'h20:7'h2E]:  return thr[address - 7'h20];
        7'h30:          return wt_address;
        7'h02, 7'h03, 7'h31, [7'h38:7'h3B]:
                        return -1;
        default:        return 0;
      endcase
    endfunction

    function bit writable(logic [6:0] address);
      case (address) inside
        7'h04, [7'h08:7'h0D], [7'h10:7'h13], [7'h20:7'h2E], 7'h30:
          return 1'b1;
        default:
          return 1'b0;
      endcase
    endfunction

    function void word(int gap, logic [15:0] value);
      if (open && idle != 0 && real'(gap + 1) * TS_PERIOD > real'(idle) * clk_period)
        close();
      if (value[15]) begin
        close();
        open    = 1'b1;
        dropped = drop_whole.exists(number);
        if (dropped)
          count_pixdrop++;
        number  = (number + 1) & 16'hFFFF;
        cap     = 1'b0;
        words.delete();
        foreach (n[p])
          n[p] = 0;
      end
      if (open && dropped)
        return;
      if (!open || int'(value[12:0]) >= period[value[14:13]])
        count_range++;
      else if (words.size() == max_words) begin
        count_cap++;
        cap = 1'b1;
      end else begin
        words.push_back(value[14:0]);
        n[value[14:13]]++;
      end
    endfunction

    function void close();
      if (open && !dropped)
        records.push_back(evaluate((number - 1) & 16'hFFFF));
      open = 1'b0;
    endfunction

    function int wrap(int value, int length);
      int m;
      m = value % length;
      return m < 0 ? m + length : m;
    endfunction

    function int score(int candidate, int shift, int table_base, bit flat, int flat_weight);
      int total;
      int length;
      int residual;
      total = 0;
      foreach (words[i]) begin
        length   = period[words[i][14:13]];
        residual = wrap(int'(words[i][12:0]) - wrap(candidate - (8 << shift), length), length);
        if (residual < (16 << shift))
          total += flat ? flat_weight : int'(weight[table_base + (residual >> shift)]);
      end
      return total;
    endfunction

    // Fine pass 1 around coarse step c, then fine pass 2 around its winner.
    function void refine(int c, int table_base, output int range, output int best);
      int centre;
      int candidate;
      int value;
      centre = 64 * c;
      for (int pass = 1; pass >= 0; pass--) begin
        best = -1;
        for (int l = 0; l < LANES; l++) begin
          candidate = pass == 1 ? centre - FINE_STEP * (LANES / 2) + FINE_STEP * l : centre - LANES / 2 + l;
          if (candidate >= 0 && candidate <= 65535) begin
            value = score(candidate, pass, table_base, 1'b0, 0);
            if (value > best) begin
              best  = value;
              range = candidate;
            end
          end
        end
        centre = range;
      end
    endfunction

    function record_t evaluate(int pixel);
      record_t record;
      longint  sum;
      int      level;
      int      index;
      int      table_base;
      int      flat_weight;
      int      c1;
      int      c2;
      int      best;
      int      range;
      int      value;

      sum = 0;
      foreach (n[p])
        sum += longint'(n[p]) * longint'(k[p]);
      level = (sum >> 8) > 65535 ? 65535 : int'(sum >> 8);
      index = 0;
      foreach (thr[i])
        if (thr[i] < level)
          index++;

      record            = '0;
      record.pixel      = pixel[15:0];
      record.background = level[15:0];
      if (derivative)
        record.flags = {cap, index[3:0], 11'(words.size())};
      else
        record.flags = {words.size() == 0, cap, index[3:0], 10'(words.size())};
      if (words.size() == 0)
        return record;

      table_base  = 16 * index;
      flat_weight = 0;
      for (int j = 0; j < 16; j++)
        if (int'(weight[table_base + j]) > flat_weight)
          flat_weight = weight[table_base + j];

      c1 = 0;
      for (int c = 0; c < 1024; c++) begin
        coarse[c] = score(64 * c, 2, table_base, 1'b1, flat_weight);
        if (coarse[c] > coarse[c1])
          c1 = c;
      end
      c2   = c1;
      best = -1;
      for (int c = 0; c < 1024; c++)
        if ((c - c1 >= sep || c1 - c >= sep) && coarse[c] > best) begin
          best = coarse[c];
          c2   = c;
        end

      refine(c1, table_base, range, value);
      record.range_a = range[15:0];
      record.score_a = value;
      refine(c2, table_base, range, value);
      record.range_b = range[15:0];
      record.score_b = value;
      return record;
    endfunction
  endclass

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

  // RUN SETTINGS
  string        test_name     = "";
  string        case_root     = "";
  int unsigned  seed          = 1;
  int unsigned  random_state  = 1;
  real          clk_period    = 0.0;
  real          reset_ns      = 40.0;
  logic [15:0]  revision      = 16'h0100;  // REVISION as built, from +revision= in hexadecimal
  bit           verbose       = 1'b0;
  bit           crosscheck    = 1'b0;
  bit           settings_done = 1'b0;
  int           errors        = 0;
  lrp_reference model;

  // RESULTS SEEN AT THE PADS
  longint       clk_count   = 0;
  bit           monitor_on  = 1'b0;
  bit           quiet       = 1'b1;
  record_t      received [$];
  longint       received_cycle [$];
  int           pixels_started = 0;
  int           flow_waits     = 0;
  record_t      expected [$];

  // CASE FILES AND DIRECTED STREAMS
  logic [15:0]  case_meta [0:3];
  logic [23:0]  setup_word [0:4095];
  logic [31:0]  stream_word [0:65535];
  logic [15:0]  expect_word [0:65535];
  logic [15:0]  count_word [0:1];
  int           setup_count  = 0;
  int           stream_count = 0;
  int           pixel_total  = 0;
  logic [15:0]  case_flags   = 16'h0000;

  // ------------------------------------------------------------------
  // REPORTING
  // ------------------------------------------------------------------

  function automatic void fail(input string reason);
    errors++;
    $display("BENCH FAIL %s (at %0t)", reason, $realtime);
    $error("%s", reason);
  endfunction

  function automatic void note(input string text);
    if (verbose)
      $display("[%0t] %s", $realtime, text);
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic string record_text(input record_t r);
    return $sformatf("pixel %0d range A %0d score A %0d range B %0d score B %0d background %0d flags %h",
                     r.pixel, r.range_a, r.score_a, r.range_b, r.score_b, r.background, r.flags);
  endfunction

  // ------------------------------------------------------------------
  // CLOCKS
  // ------------------------------------------------------------------

  bit   clk_run        = 1'b1;
  logic clk_stop_level = 1'b0;     // level at which CLK stops

  initial begin
    wait (settings_done);
    #(0.731 + 0.001 * real'(seed % 997));
    forever begin
      #(clk_period / 2.0);
      if (clk_run || CLK !== clk_stop_level)
        CLK = ~CLK;
    end
  end

  always @(posedge CLK)
    clk_count <= clk_count + 1;

  bit ts_run = 1'b1;

  initial begin
    wait (settings_done);
    #(2.5 + 0.0037 * real'(seed % 1301));
    forever begin
      #(TS_PERIOD / 2.0);
      if (ts_run || TS_CLK)
        TS_CLK = ~TS_CLK;
    end
  end

  // RESET PULSE
  // The capture-mode pulse of RST_N is driven from a module process. With RST_N written only from
  // class methods, Verilator 5.046 recomputed the test-mode reset multiplexers only at a CLK rising
  // edge or an RST_N falling edge, so the release reached the flops one CLK edge late and hid a
  // register that the pulse misses.
  bit  pulse_request = 1'b0;
  real pulse_ns      = 20.0;

  initial forever begin
    wait (pulse_request);
    RST_N = 1'b0;
    #(pulse_ns);
    RST_N = 1'b1;
    pulse_request = 1'b0;
  end

  // ------------------------------------------------------------------
  // RES RECEIVER AND PAD MONITORS
  // ------------------------------------------------------------------

  logic [143:0] res_shift      = '0;
  int           res_bytes      = 0;
  bit           res_gap_needed = 1'b0;
  longint       res_first      = 0;
  realtime      res_last_edge  = 0;
  int           res_edges      = 0;
  longint       res_record_end = -1000;

  always @(negedge RST_N) begin
    res_bytes      = 0;
    res_gap_needed = 1'b0;
    res_edges      = 0;
  end

  always @(posedge RES_CLK) begin
    if (monitor_on && RST_N) begin
      if (res_edges >= 2 && ($realtime - res_last_edge > 2.0 * clk_period + 0.01 ||
                             $realtime - res_last_edge < 2.0 * clk_period - 0.01))
        fail($sformatf("RES_CLK period %0.3f ns, not twice CLK", $realtime - res_last_edge));
      res_last_edge = $realtime;
      res_edges++;

      if ($isunknown({RES_VLD, RES_D}))
        fail("RES_VLD or RES_D unknown");
      else if (RES_VLD) begin
        if (res_gap_needed)
          fail("RES_VLD high for more than 18 cycles");
        if (res_bytes == 0)
          res_first = clk_count;
        res_shift = {res_shift[135:0], RES_D};
        res_bytes++;
        if (res_bytes == 18) begin
          res_record_end = clk_count;
          received.push_back(res_shift);
          received_cycle.push_back(res_first);
          res_bytes      = 0;
          res_gap_needed = 1'b1;
          note($sformatf("record %s", record_text(res_shift)));
        end
      end else begin
        if (res_bytes != 0)
          fail($sformatf("record cut after %0d bytes", res_bytes));
        res_bytes      = 0;
        res_gap_needed = 1'b0;
      end
    end
  end

  res_d_idle: assert property (@(posedge RES_CLK) disable iff (!monitor_on || !RST_N)
                               !RES_VLD |-> RES_D == 8'h00)
    else fail("RES_D not 0 while RES_VLD is low");

  // The history restarts with each RST_N, which cuts a record short.
  res_frame: assert property (@(posedge RES_CLK) disable iff (!monitor_on || !RST_N || res_edges < 20)
                              $fell(RES_VLD) |-> $past(RES_VLD, 18) && !$past(RES_VLD, 19))
    else fail("RES_VLD high for other than 18 cycles");

  always @(posedge CLK)
    if (monitor_on && $isunknown({RES_CLK, RES_VLD, IRQ, SPI_MISO}))
      fail("control output unknown after reset");

  always @(posedge CLK)
    if (monitor_on && (SPI_CS_N || !RST_N) && SPI_MISO !== 1'b0)
      fail("SPI_MISO not 0 outside a frame");

  // Judged from the second CLK edge of a reset, after the asynchronous clear has acted.
  bit reset_held = 1'b0;

  always @(posedge CLK) begin
    if (monitor_on && reset_held && !RST_N && (RES_VLD !== 1'b0 || RES_D !== 8'h00 || IRQ !== 1'b0))
      fail("RES_VLD, RES_D or IRQ not 0 in reset");
    reset_held <= !RST_N;
  end

  // IRQ EDGES
  // Sampled before the edge acts and before clk_count steps, so each holds the number of the CLK
  // rising edge at which IRQ changed.
  longint irq_rose_at = -1;
  longint irq_fell_at = -1;
  logic   irq_seen    = 1'b0;

  always @(posedge CLK) begin
    if (IRQ === 1'b1 && irq_seen !== 1'b1)
      irq_rose_at = clk_count;
    if (IRQ === 1'b0 && irq_seen === 1'b1)
      irq_fell_at = clk_count;
    irq_seen = IRQ;
  end

  // IRQ AT EVERY CLK EDGE
  // Frames that write IRQ_STATUS or IRQ_MASK are found at the pins, so that the frames of the lock
  // window and of the edge sweeps count too. Such a write acts within 11 CLK cycles of bit 24, and
  // IRQ follows one cycle later, so IRQ may change until 16 cycles after the frame ends.
  localparam int IRQ_SETTLE = 16;

  bit     irq_frame     = 1'b0;
  int     irq_bits      = 0;
  logic [7:0] irq_command = 8'h00;
  longint irq_write_end = -1000;
  longint ts_word_cycle = -1000;
  logic   irq_last      = 1'b0;

  always @(negedge SPI_CS_N) begin
    irq_bits    = 0;
    irq_command = 8'h00;
  end

  always @(posedge SCLK) begin
    if (!SPI_CS_N && irq_bits < 8) begin
      irq_command = {irq_command[6:0], SPI_MOSI};
      irq_bits++;
      if (irq_bits == 8 && !irq_command[7] && (irq_command[6:0] == ADDR_IRQ_STATUS || irq_command[6:0] == ADDR_IRQ_MASK))
        irq_frame = 1'b1;
    end
  end

  always @(posedge SPI_CS_N) begin
    if (irq_frame)
      irq_write_end = clk_count;
    irq_frame = 1'b0;
  end

  always @(posedge TS_CLK)
    if (TS_VLD)
      ts_word_cycle = clk_count;

  // IRQ is 0 while IRQ_MASK is 0, falls only after a write to IRQ_STATUS or IRQ_MASK, rises only
  // after a record has ended or a word has arrived that can set an unmasked bit, and is high from
  // 16 cycles after a record ends with RECORD unmasked until the next such write.
  always @(posedge CLK) begin
    if (monitor_on && RST_N && !irq_frame && clk_count - irq_write_end > IRQ_SETTLE && IRQ !== 1'bx) begin
      if (model.mask == 0 && IRQ !== 1'b0)
        fail("IRQ high with IRQ_MASK 0");
      if (irq_last && !IRQ)
        fail("IRQ fell with no write to IRQ_STATUS or IRQ_MASK");
      if (!irq_last && IRQ &&
          !((model.mask & IRQ_RECORD) != 0 && (res_bytes >= 17 || clk_count - res_record_end <= IRQ_SETTLE)) &&
          !((model.mask & (IRQ_PIXEL_DROP | IRQ_WORD_DROP)) != 0 && clk_count - ts_word_cycle <= 4 * IRQ_SETTLE))
        fail($sformatf("IRQ rose with no unmasked event, IRQ_MASK %h", model.mask));
      if ((model.mask & IRQ_RECORD) != 0 && res_record_end > irq_write_end + IRQ_SETTLE &&
          clk_count - res_record_end > IRQ_SETTLE && IRQ !== 1'b1)
        fail("IRQ low after a record with RECORD unmasked");
    end
    irq_last <= RST_N ? IRQ : 1'b0;
  end

  // ------------------------------------------------------------------
  // SPI MASTER
  // ------------------------------------------------------------------

  // The master changes MOSI shortly after SCLK falls and samples MISO at each rising edge, before
  // the chip launches its next bit there. Read data comes at edges 17 to 32.
  bit           spi_request  = 1'b0;
  logic [7:0]   spi_command  = 8'h00;
  logic [15:0]  spi_data_out = 16'h0000;
  logic [15:0]  spi_data_in  = 16'h0000;
  int           spi_bits     = 0;
  real          spi_cs_lag   = SCLK_HALF;
  real          spi_cs_high  = 60.0;
  int           spi_edge     = 0;         // rising edges of the frame so far
  realtime      spi_edge_time [0:40];
  bit           spi_steady   = 1'b0;      // no start jitter, for a frame timed to a CLK edge

  initial begin : spi_master
    logic [31:0] out;
    bit          read;
    int          jitter;
    forever begin
      wait (spi_request);
      read        = spi_command[7];
      out         = {spi_command, read ? 16'(next_random()) : spi_data_out, 8'(next_random())};
      spi_data_in = 16'h0000;
      spi_edge    = 0;

      jitter = random_below(7);
      #(spi_steady ? 0.0 : real'(jitter) * 1.37);
      SPI_CS_N = 1'b0;
      SPI_MOSI = out[31];
      #(SCLK_HALF);
      for (int e = 1; e <= spi_bits; e++) begin
        if (read && e >= 17 && e <= 32)
          spi_data_in[32 - e] = SPI_MISO;
        else if (monitor_on && SPI_MISO !== 1'b0)
          fail($sformatf("SPI_MISO %b outside read data, edge %0d of command %h", SPI_MISO, e, spi_command));
        SCLK = 1'b1;
        spi_edge_time[e < 40 ? e : 40] = $realtime;
        spi_edge = e;
        #(SCLK_HALF);
        SCLK = 1'b0;
        if (e < spi_bits) begin
          #(MOSI_DELAY);
          SPI_MOSI = e < 32 ? out[31 - e] : 1'(next_random());
          #(SCLK_HALF - MOSI_DELAY);
        end
      end
      #(spi_cs_lag);
      SPI_CS_N = 1'b1;
      #(MOSI_DELAY);
      SPI_MOSI = 1'b0;
      #(spi_cs_high - MOSI_DELAY);
      spi_request = 1'b0;
    end
  end

  // Host and board procedures. A class keeps the simulator from expanding each task at every
  // call site.
  class lrp_board;

`include "lrp_chip_1k_checks.svh"

    task spi_frame(input logic [7:0] command, input logic [15:0] data, input int bits,
                   output logic [15:0] data_in);
      spi_command  = command;
      spi_data_out = data;
      spi_bits     = bits;
      spi_edge     = 0;
      spi_request  = 1'b1;
      wait (!spi_request);
      data_in = spi_data_in;
    endtask

    // For a process forked beside a frame; the frame clears the count when it starts.
    task wait_edge(input int e);
      #1;
      wait (spi_edge == e);
    endtask

    task spi_write(input logic [6:0] address, input logic [15:0] data);
      logic [15:0] unused;
      spi_frame({1'b0, address}, data, 24, unused);
      model.write(address, data);
    endtask

    task irq_check(input logic [15:0] status);
      if ((status & model.mask) != 0 && IRQ !== 1'b1)
        fail($sformatf("IRQ low with IRQ_STATUS %h and IRQ_MASK %h", status, model.mask));
      if ((status & model.mask) == 0 && quiet && IRQ !== 1'b0)
        fail($sformatf("IRQ high with IRQ_STATUS %h and IRQ_MASK %h", status, model.mask));
    endtask

    task spi_read(input logic [6:0] address, output logic [15:0] data);
      spi_frame({1'b1, address}, 16'h0000, 32, data);
      if ($isunknown(data))
        fail($sformatf("read of %h gave unknown bits %b", address, data));
      if (address == ADDR_WT_DATA)
        model.wt_address = (model.wt_address + 1) & 8'hFF;
      if (address == ADDR_IRQ_STATUS)
        irq_check(data);
    endtask

    task expect_read(input logic [6:0] address, input logic [15:0] value, input string what);
      logic [15:0] data;
      spi_read(address, data);
      if (data !== value)
        fail($sformatf("%s: register %h read %h, expected %h", what, address, data, value));
    endtask

    // Every address that holds still, against the model's register file.
    task check_registers(input string what, input bit all_addresses);
      int value;
      for (int a = 0; a < 128; a++) begin
        value = model.read_value(7'(a));
        if (value >= 0 && (all_addresses || model.writable(7'(a))))
          expect_read(7'(a), 16'(value), what);
      end
    endtask

    // ------------------------------------------------------------------
    // TIMESTAMP DRIVER
    // ------------------------------------------------------------------

    // TS_D carries junk while TS_VLD is low, as a board may.
    task ts_slot(input bit valid, input logic [15:0] word);
      @(posedge TS_CLK);
      #(TS_LAUNCH);
      TS_VLD = valid;
      TS_D   = valid ? word : 16'(next_random());
    endtask

    // One word now, framed by the model as well.
    task send_word(input logic [15:0] word);
      ts_slot(1'b1, word);
      model.word(0, word);
    endtask

    task ts_idle(input int cycles);
      repeat (cycles)
        ts_slot(1'b0, 16'h0000);
    endtask

    // With flow control a pixel start waits while every bank may be held, so no pixel is dropped.
    // Holding a start back only lengthens the gap before it, which never changes the pixels.
    task send_stream(input bit flow_control);
      int          gap;
      logic [15:0] word;
      for (int i = 0; i < stream_count; i++) begin
        gap  = stream_word[i][31:16];
        word = stream_word[i][15:0];
        ts_idle(gap);
        if (word[15] && flow_control)
          while (pixels_started - received.size() >= BANKS) begin
            flow_waits++;
            ts_slot(1'b0, 16'h0000);
          end
        ts_slot(1'b1, word);
        if (word[15])
          pixels_started++;
      end
      ts_slot(1'b0, 16'h0000);
    endtask

    // ------------------------------------------------------------------
    // RESETS
    // ------------------------------------------------------------------

    task clear_results();
      received.delete();
      received_cycle.delete();
      expected.delete();
      pixels_started = 0;
    endtask

    task assert_reset();
      RST_N = 1'b0;
      model.reset_registers();
    endtask

    // Waits past both of the first word's rules after RST_N and the first frame's 8 CLK cycles.
    task release_reset();
      RST_N = 1'b1;
      clear_results();
      repeat (5)
        @(posedge TS_CLK);
      repeat (10)
        @(posedge CLK);
      monitor_on = 1'b1;
    endtask

    task chip_reset();
      assert_reset();
      #(reset_ns);
      release_reset();
    endtask

    // Power-up applies RST_N twice with an SPI frame between. From a random start a synchronized
    // reset, or the SPI frame reset, may already be low when RST_N first falls, and a simulator
    // then sees no falling edge at the flops behind it. The first release and the frame give each
    // of them a falling edge before the reset that counts.
    task power_up();
      logic [15:0] unused;
      assert_reset();
      #(reset_ns);
      RST_N = 1'b1;
      repeat (10)
        @(posedge CLK);
      spi_frame({1'b1, ADDR_ID}, 16'h0000, 32, unused);
      chip_reset();
    endtask

    // ------------------------------------------------------------------
    // CASES
    // ------------------------------------------------------------------

    task load_case(input string name);
      string base;
      base = {case_root, "/", name, "/"};
      for (int i = 0; i < 4; i++)
        case_meta[i] = 16'hFFFF;
      $readmemh({base, "meta.hex"}, case_meta);
      if (case_meta[0] == 16'hFFFF || case_meta[3] == 16'hFFFF) begin
        fail($sformatf("case %s: %smeta.hex missing or short", name, base));
        return;
      end
      setup_count  = case_meta[0];
      stream_count = case_meta[1];
      pixel_total  = case_meta[2];
      case_flags   = case_meta[3];
      if (setup_count > 0)
        $readmemh({base, "setup.hex"}, setup_word);
      $readmemh({base, "stream.hex"}, stream_word);
      $readmemh({base, "expect.hex"}, expect_word);
      $readmemh({base, "counts.hex"}, count_word);
    endtask

    function record_t expect_record(input int i);
      record_t record;
      record.pixel      = expect_word[9 * i];
      record.range_a    = expect_word[9 * i + 1];
      record.score_a    = {7'h00, expect_word[9 * i + 2][8:0], expect_word[9 * i + 3]};
      if (derivative)
        record.score_a[25] = expect_word[9 * i + 2][9];
      record.range_b    = expect_word[9 * i + 4];
      record.score_b    = {7'h00, expect_word[9 * i + 5][8:0], expect_word[9 * i + 6]};
      if (derivative)
        record.score_b[25] = expect_word[9 * i + 5][9];
      record.background = expect_word[9 * i + 7];
      record.flags      = expect_word[9 * i + 8];
      return record;
    endfunction

    function void compare_record(input record_t got, input record_t want, input string what);
      if (got !== want) begin
        fail($sformatf("%s record mismatch", what));
        $display("  got      %s", record_text(got));
        $display("  expected %s", record_text(want));
      end
    endfunction

    // Waits for every expected pixel's record, or where drops are possible until the chip is idle.
    task wait_records(input int pixels, input bit drops_possible, input longint limit_cycles);
      longint      start;
      logic [15:0] status;
      int          seen;
      start = clk_count;
      if (!drops_possible) begin
        while (received.size() < pixels && clk_count - start < limit_cycles)
          @(posedge CLK);
      end else begin
        seen = -1;
        while (clk_count - start < limit_cycles) begin
          repeat (2000)
            @(posedge CLK);
          spi_read(ADDR_STATUS, status);
          if ((status & 16'h0007) == 0 && res_bytes == 0 && received.size() == seen)
            break;
          seen = received.size();
        end
      end
      if (clk_count - start >= limit_cycles)
        fail($sformatf("%0d of %0d records after %0d CLK cycles", received.size(), pixels, limit_cycles));
      repeat (60)
        @(posedge CLK);
    endtask

    function longint record_budget(input int pixels, input int words);
      return longint'(pixels) * 3000 + longint'(words) * 80 + 20000;
    endfunction

    // Matches records to expected ones by pixel number and returns the number of pixels missing.
    function int check_records(input bit drops_possible, input string what);
      int j;
      int missing;
      j       = 0;
      missing = 0;
      foreach (received[i]) begin
        while (drops_possible && j < expected.size() && expected[j].pixel != received[i].pixel) begin
          j++;
          missing++;
        end
        if (j >= expected.size()) begin
          fail($sformatf("%s: record %0d of pixel %0d not expected", what, i, received[i].pixel));
          return missing;
        end
        compare_record(received[i], expected[j], $sformatf("%s pixel %0d", what, expected[j].pixel));
        j++;
      end
      missing += expected.size() - j;
      if (!drops_possible && missing != 0)
        fail($sformatf("%s: %0d records missing", what, missing));
      return missing;
    endfunction

    task read_counters(output int counts[4]);
      logic [15:0] data;
      for (int i = 0; i < 4; i++) begin
        spi_read(ADDR_CNT_RANGE + 7'(i), data);
        counts[i] = data;
      end
    endtask

    task check_counters(input int baseline[4], input int range, input int cap, input int pixdrop,
                        input int records, input string what);
      int    present[4];
      int    want[4];
      string names[4];
      names = '{"CNT_RANGE", "CNT_CAP", "CNT_PIXDROP", "CNT_RECORD"};
      want  = '{range, cap, pixdrop, records};
      read_counters(present);
      for (int i = 0; i < 4; i++)
        if (((present[i] - baseline[i]) & 16'hFFFF) != want[i])
          fail($sformatf("%s: %s rose by %0d, expected %0d", what, names[i],
                         (present[i] - baseline[i]) & 16'hFFFF, want[i]));
    endtask

    task expect_idle(input string what);
      logic [15:0] status;
      spi_read(ADDR_STATUS, status);
      if (status !== 16'h0000)
        fail($sformatf("%s: STATUS %h when idle", what, status));
    endtask

    task expect_irq_status(input int value, input string what);
      logic [15:0] status;
      spi_read(ADDR_IRQ_STATUS, status);
      if (status !== 16'(value))
        fail($sformatf("%s: IRQ_STATUS %h, expected %h", what, status, value));
    endtask

    // Steady state: each record but the last was followed by the coarse passes of a later pixel.
    function int steady_cycles();
      int n;
      n = received_cycle.size();
      if (n < 3)
        return 0;
      return int'((received_cycle[n - 2] - received_cycle[0] + (n - 2) / 2) / (n - 2));
    endfunction

    task apply_setup();
      for (int i = 0; i < setup_count; i++)
        spi_write(setup_word[i][22:16], setup_word[i][15:0]);
    endtask

    function void model_stream();
      for (int i = 0; i < stream_count; i++)
        model.word(stream_word[i][31:16], stream_word[i][15:0]);
      model.close();
    endfunction

    task cross_check(input string name);
      model.restart();
      model_stream();
      if (model.records.size() != pixel_total)
        fail($sformatf("case %s: bench model gives %0d records, case %0d", name, model.records.size(), pixel_total));
      for (int i = 0; i < pixel_total && i < model.records.size(); i++)
        compare_record(model.records[i], expect_record(i), $sformatf("case %s model", name));
      if (model.count_range != count_word[0] || model.count_cap != count_word[1])
        fail($sformatf("case %s: bench model counts %0d %0d, case %0d %0d", name, model.count_range,
                       model.count_cap, count_word[0], count_word[1]));
      model.restart();
    endtask

    // Sends the stream, collects the records and checks them with the counters, IRQ_STATUS and STATUS.
    // Where a generated case allows drops, the pixels missing must equal the rise of CNT_PIXDROP;
    // otherwise pixdrop gives that rise and every expected record must come.
    task run_stream(input string name, input bit drops_possible, input bit flow_control,
                   input int range, input int cap, input int pixdrop, output int missing);
      int          baseline[4];
      int          first;
      logic [15:0] status;
      logic [15:0] status_before;
      read_counters(baseline);
      spi_read(ADDR_IRQ_STATUS, status_before);
      first = received.size();
      quiet = 1'b0;
      send_stream(flow_control);
      wait_records(expected.size(), drops_possible, record_budget(expected.size() - first, stream_count));
      quiet = 1'b1;
      missing = check_records(drops_possible, name);
      if (drops_possible)
        pixdrop = missing;
      check_counters(baseline, range, cap, pixdrop, received.size() - first, name);
      expect_idle(name);
      spi_read(ADDR_IRQ_STATUS, status);
      if (status !== (status_before | 16'({range + cap != 0, pixdrop != 0, received.size() != first})))
        fail($sformatf("%s: IRQ_STATUS %h", name, status));
      if (!drops_possible && received.size() != expected.size())
        fail($sformatf("%s: %0d records for %0d pixels", name, received.size(), expected.size()));
    endtask

    task run_generated(input string name, output int figure);
      int missing;
      load_case(name);
      chip_reset();
      apply_setup();
      if (crosscheck)
        cross_check(name);
      expected.delete();
      for (int i = 0; i < pixel_total; i++)
        expected.push_back(expect_record(i));
      $display("case %s: %0d pixels, %0d words", name, pixel_total, stream_count);
      run_stream(name, case_flags[0], !case_flags[0], count_word[0], count_word[1], 0, missing);
      figure = steady_cycles();
      $display("case %s: %0d records, %0d dropped, %0d flow waits, %0d CLK cycles per record",
               name, received.size(), missing, flow_waits, figure);
    endtask

    task run_case(input string name);
      int figure;
      run_generated(name, figure);
    endtask

    // ------------------------------------------------------------------
    // DIRECTED STIMULUS
    // ------------------------------------------------------------------

    function void stream_clear();
      stream_count = 0;
    endfunction

    function void stream_add(input int gap, input logic [15:0] word);
      stream_word[stream_count] = {16'(gap), word};
      stream_count++;
    endfunction

    // A pixel of photons around one range plus uniform background, every word in range.
    function void add_pixel(input int words, input int gap_before, input int gap_inside);
      int target;
      int p;
      int bin;
      target = random_below(65536);
      for (int i = 0; i < words; i++) begin
        p = random_below(4);
        if (random_below(8) < 3)
          bin = (target + random_below(12)) % model.period[p];
        else
          bin = random_below(model.period[p]);
        stream_add(i == 0 ? gap_before : gap_inside, {i == 0, 2'(p), 13'(bin)});
      end
    endfunction

    // Pulse-shaped tables, a different height for each table.
    task write_tables(input int first, input int count);
      spi_write(ADDR_WT_ADDR, 16'(16 * first));
      for (int t = first; t < first + count; t++)
        for (int j = 0; j < 16; j++)
          spi_write(ADDR_WT_DATA, 16'((t + 3) * (64 - (2 * j - 15) * (2 * j - 15) / 4) + j));
    endtask

    // Expected records of the directed stream, from the model and the pixel numbers since reset.
    task expect_stream();
      model_stream();
      expected = model.records;
    endtask

    // Gap that closes a pixel by the idle time-out.
    function int long_gap();
      return int'(3.0 * real'(model.idle) * clk_period / TS_PERIOD) + 20;
    endfunction

    // ------------------------------------------------------------------
    // RUNS
    // ------------------------------------------------------------------

    // A pixel of T words may cost at most (ceil(1024/LANES) + 4) * T + 200 CLK cycles.
    task check_throughput(input int figure);
      int words;
      int bound;
      words = stream_count / pixel_total;
      bound = ((1024 + LANES - 1) / LANES + 4) * words + 200;
      if (figure > bound)
        fail($sformatf("%0d CLK cycles per pixel of %0d words, at most %0d allowed", figure, words, bound));
    endtask

    task test_workload();
      int figure;
      run_generated("workload", figure);
      $display("FIGURE pixel_cycles %0d", figure);
      check_throughput(figure);
    endtask

    task test_short();
      int figure;
      run_generated("short", figure);
      $display("FIGURE short_pixel_cycles %0d", figure);
      check_throughput(figure);
    endtask

    // Bank exhaustion: pixels 0 to 3 hold every bank while pixel 4 arrives. Pixel 4 is long enough
    // that a bank frees during it, which must not be given to it, and pixel 5 then finds a bank.
    task test_drops();
      int missing;
      run_case("range_drop");

      chip_reset();
      write_tables(0, 1);
      stream_clear();
      for (int i = 0; i < 4; i++)
        add_pixel(48, 1, 0);
      add_pixel(24, 0, 300);
      add_pixel(12, 300, 0);
      model.drop_whole[4] = 1'b1;
      expect_stream();
      $display("bank exhaustion: %0d pixels, pixel 4 dropped", 6);
      run_stream("bank exhaustion", 1'b0, 1'b0, 0, 0, model.count_pixdrop, missing);
    endtask

    task test_registers();
      logic [15:0] data;
      logic [15:0] pattern;
      int          lengths[6];
      int          missing;
      realtime     word_time;
      realtime     clear_time;

      // reset values at every address
      expect_read(ADDR_REVISION, revision, "REVISION after reset");
      check_registers("reset value", 1'b1);
      expect_read(ADDR_STATUS, 16'h0000, "reset value");
      expect_irq_status(0, "reset value");
      for (int i = 0; i < 4; i++)
        expect_read(ADDR_CNT_RANGE + 7'(i), 16'h0000, "reset value");

      // every writable register, two patterns each
      for (int round = 0; round < 3; round++) begin
        for (int a = 0; a < 128; a++)
          if (model.writable(7'(a))) begin
            pattern = round == 0 ? 16'hFFFF : round == 1 ? 16'h5A5A ^ 16'(a * 16'h0111) : 16'(next_random());
            spi_write(7'(a), pattern);
          end
        check_registers($sformatf("pattern round %0d", round), 1'b0);
      end

      // stored forms of PERIOD and SEP
      lengths = '{0, 5, 1023, 1024, 1025, 8191};
      foreach (model.period[p])
        foreach (lengths[i]) begin
          spi_write(ADDR_PERIOD0 + 7'(p), 16'(lengths[i]));
          expect_read(ADDR_PERIOD0 + 7'(p), 16'(model.period[p]), "PERIOD stored form");
        end
      foreach (lengths[i]) begin
        spi_write(ADDR_SEP, 16'(lengths[i] & 16'h01FF));
        expect_read(ADDR_SEP, 16'(model.sep), "SEP stored form");
      end

      // writes to read-only and unused addresses change nothing
      for (int a = 0; a < 128; a++)
        if (!model.writable(7'(a)) && a != ADDR_CTRL && a != ADDR_IRQ_STATUS && a != ADDR_WT_DATA)
          spi_write(7'(a), 16'hFFFF);
      spi_write(ADDR_IRQ_STATUS, 16'hFFFF);
      check_registers("after writes to read-only and unused addresses", 1'b1);
      spi_write(ADDR_REVISION, ~revision);
      spi_write(ADDR_REVISION, 16'h0000);
      expect_read(ADDR_REVISION, revision, "REVISION after writes of its complement and of zero");
      expect_read(ADDR_STATUS, 16'h0000, "after writes to read-only and unused addresses");
      expect_irq_status(0, "after writes to read-only and unused addresses");
      for (int i = 0; i < 4; i++)
        expect_read(ADDR_CNT_RANGE + 7'(i), 16'h0000, "after writes to read-only and unused addresses");

      // weight SRAM, every entry, and WT_ADDR stepping across the top
      spi_write(ADDR_WT_ADDR, 16'h0000);
      for (int a = 0; a < 256; a++)
        spi_write(ADDR_WT_DATA, 16'(a * 16'h0101) ^ 16'h3C96);
      expect_read(ADDR_WT_ADDR, 16'h0000, "WT_ADDR after 256 writes");
      for (int a = 0; a < 256; a++)
        expect_read(ADDR_WT_DATA, 16'(a * 16'h0101) ^ 16'h3C96, $sformatf("weight entry %0d", a));
      spi_write(ADDR_WT_ADDR, 16'h00FE);
      for (int i = 0; i < 4; i++)
        spi_write(ADDR_WT_DATA, 16'hA000 + 16'(i));
      expect_read(ADDR_WT_ADDR, 16'h0002, "WT_ADDR across the top");
      spi_write(ADDR_WT_ADDR, 16'h00FE);
      for (int i = 0; i < 4; i++)
        expect_read(ADDR_WT_DATA, 16'hA000 + 16'(i), "weight entry across the top");
      expect_read(ADDR_WT_ADDR, 16'h0002, "WT_ADDR after reads across the top");

      // weight writes while table loads run: pixels use table 0 and the host rewrites table 9
      chip_reset();
      write_tables(0, 1);
      stream_clear();
      for (int i = 0; i < 3; i++)
        add_pixel(16, i == 0 ? 1 : long_gap(), 1);
      expect_stream();
      quiet = 1'b0;
      fork
        send_stream(1'b1);
        begin
          repeat (3) begin
            spi_write(ADDR_WT_ADDR, 16'h0090);
            for (int j = 0; j < 16; j++)
              spi_write(ADDR_WT_DATA, 16'(next_random()));
            spi_write(ADDR_WT_ADDR, 16'h0090);
            for (int j = 0; j < 16; j++)
              expect_read(ADDR_WT_DATA, model.weight[16'h0090 + j], "table 9 written during loads");
          end
        end
      join
      wait_records(expected.size(), 1'b0, record_budget(expected.size(), stream_count));
      quiet = 1'b1;
      void'(check_records(1'b0, "weights written during loads"));

      // IRQ: RECORD set, masked, unmasked and cleared
      expect_irq_status(IRQ_RECORD, "after records");
      if (IRQ !== 1'b0)
        fail("IRQ high with IRQ_MASK 0");
      spi_write(ADDR_IRQ_MASK, 16'(IRQ_RECORD));
      expect_irq_status(IRQ_RECORD, "RECORD unmasked");
      spi_write(ADDR_IRQ_STATUS, 16'(IRQ_PIXEL_DROP | IRQ_WORD_DROP));
      expect_irq_status(IRQ_RECORD, "clear of other bits");
      spi_write(ADDR_IRQ_STATUS, 16'h0000);
      expect_irq_status(IRQ_RECORD, "write of 0");
      spi_write(ADDR_IRQ_STATUS, 16'(IRQ_RECORD));
      expect_irq_status(0, "RECORD cleared");
      expect_read(ADDR_CNT_RECORD, 16'd3, "CNT_RECORD");

      // WORD_DROP: a word outside any pixel, then an out-of-range word in a pixel
      spi_write(ADDR_IRQ_MASK, 16'(IRQ_WORD_DROP));
      send_word(16'h0123);
      ts_idle(4);
      repeat (20)
        @(posedge CLK);
      expect_irq_status(IRQ_WORD_DROP, "word outside a pixel");
      expect_read(ADDR_CNT_RANGE, 16'd1, "word outside a pixel");
      spi_write(ADDR_IRQ_STATUS, 16'(IRQ_WORD_DROP));
      expect_irq_status(0, "WORD_DROP cleared");
      spi_write(ADDR_PERIOD0 + 7'd2, 16'd2000);
      send_word(16'h8000 | 16'd77);
      send_word(16'h4000 | 16'd1999);
      send_word(16'h4000 | 16'd2000);
      ts_idle(4);
      repeat (20)
        @(posedge CLK);
      expect_irq_status(IRQ_WORD_DROP, "word at the period length");
      expect_read(ADDR_CNT_RANGE, 16'd2, "word at the period length");

      // A clear and a new WORD_DROP in the same window: the event wins. The sweep moves the word
      // across the clear's landing. An event after the clear must leave the bit set, and one well
      // before it must be cleared.
      for (int step = 0; step < 48; step++) begin
        fork
          begin
            spi_write(ADDR_IRQ_STATUS, 16'(IRQ_WORD_DROP));
            clear_time = spi_edge_time[24];
          end
          begin
            #(SCLK_HALF + 23.0 * 2.0 * SCLK_HALF - 200.0 + 6.3 * real'(step));
            send_word(16'h4000 | 16'd4000);
            word_time = $realtime - TS_LAUNCH + TS_PERIOD;
            ts_slot(1'b0, 16'h0000);
          end
        join
        spi_read(ADDR_IRQ_STATUS, data);
        note($sformatf("clear sweep: word %0.1f ns after bit 24, WORD_DROP %b", word_time - clear_time, data[2]));
        if (word_time > clear_time + 13.0 * clk_period && data !== 16'(IRQ_WORD_DROP))
          fail($sformatf("WORD_DROP lost: word %0.1f ns after the clear's bit 24", word_time - clear_time));
        if (word_time + 20.0 * clk_period < clear_time && data !== 16'h0000)
          fail($sformatf("WORD_DROP not cleared: word %0.1f ns before the clear's bit 24", clear_time - word_time));
      end
      expect_read(ADDR_CNT_RANGE, 16'd50, "words of the clear sweep");
      ts_idle(long_gap());
      model.close();
      expected = model.records;
      wait_records(expected.size(), 1'b0, 20000);
      void'(check_records(1'b0, "pixel of the clear sweep"));
      spi_read(ADDR_IRQ_STATUS, data);
      if (data[0] !== 1'b1)
        fail($sformatf("IRQ_STATUS %h without RECORD after a record", data));
      expect_read(ADDR_CNT_RECORD, 16'd4, "CNT_RECORD");

      // PIXEL_DROP: five one-word pixels back to back; the fifth finds no bank
      spi_write(ADDR_IRQ_MASK, 16'(IRQ_PIXEL_DROP));
      spi_write(ADDR_IRQ_STATUS, 16'h0007);
      stream_clear();
      for (int i = 0; i < 5; i++)
        add_pixel(1, 0, 0);
      model.drop_whole[model.number + 4] = 1'b1;
      expect_stream();
      run_stream("pixel drop", 1'b0, 1'b0, 0, 0, 1, missing);
      if (IRQ !== 1'b1)
        fail("IRQ low with PIXEL_DROP set and unmasked");
      spi_write(ADDR_IRQ_STATUS, 16'(IRQ_PIXEL_DROP));
      expect_irq_status(IRQ_RECORD, "PIXEL_DROP cleared");
      if (IRQ !== 1'b0)
        fail("IRQ high after PIXEL_DROP cleared");

      // STATUS shows an open pixel, which is in flight, until the idle time-out
      send_word(16'h8000 | 16'd500);
      ts_idle(8);
      expect_read(ADDR_STATUS, 16'h0005, "pixel open at ingest");
      ts_idle(long_gap());
      model.close();
      expected = model.records;
      wait_records(expected.size(), 1'b0, 20000);
      void'(check_records(1'b0, "open pixel"));
      expect_idle("after the open pixel");

      // a pixel dropped for lack of a bank is still open at ingest, and so busy, once the banks
      // have drained, because IDLE_CYCLES = 0 keeps it from closing
      spi_write(ADDR_IDLE_CYCLES, 16'h0000);
      stream_clear();
      for (int i = 0; i < 5; i++)
        add_pixel(1, 0, 0);
      model.drop_whole[model.number + 4] = 1'b1;
      for (int i = 0; i < stream_count; i++)
        send_word(stream_word[i][15:0]);
      ts_slot(1'b0, 16'h0000);
      expected = model.records;
      wait_records(expected.size(), 1'b0, 30000);
      expect_read(ADDR_STATUS, 16'h0005, "dropped pixel after the banks drained");
      void'(check_records(1'b0, "pixels before a dropped one"));
      spi_write(ADDR_IDLE_CYCLES, 16'h0400);
      model.close();
      ts_idle(long_gap());
      expect_idle("after the dropped pixel");
      expect_read(ADDR_CNT_PIXDROP, 16'd2, "CNT_PIXDROP after the dropped pixel");
    endtask

    // ------------------------------------------------------------------
    // WEIGHT WRITES RACING THE LOADER
    // ------------------------------------------------------------------

    localparam int RACE_PIXELS = 3;
    localparam int RACE_ENTRY  = 7;

    int race_range_a [RACE_PIXELS][4];
    int race_score_a [RACE_PIXELS][4];
    int race_range_b [RACE_PIXELS][4];
    int race_score_b [RACE_PIXELS][4];

    // Fine pass 1 around coarse step c with table 0 as `first`, then fine pass 2 around its
    // winner with table 0 as `second`.
    function void refine_tables(input int c, input logic [15:0] first[16], input logic [15:0] second[16],
                                output int range, output int best);
      int centre;
      int candidate;
      int value;
      centre = 64 * c;
      for (int pass = 1; pass >= 0; pass--) begin
        for (int j = 0; j < 16; j++)
          model.weight[j] = pass == 1 ? first[j] : second[j];
        best = -1;
        for (int l = 0; l < LANES; l++) begin
          candidate = pass == 1 ? centre - FINE_STEP * (LANES / 2) + FINE_STEP * l : centre - LANES / 2 + l;
          if (candidate >= 0 && candidate <= 65535) begin
            value = model.score(candidate, pass, 0, 1'b0, 0);
            if (value > best) begin
              best  = value;
              range = candidate;
            end
          end
        end
        centre = range;
      end
    endfunction

    // Peaks of the open pixel, and the four results of each peak's two fine passes with the old
    // or the new table.
    function void race_outcomes(input int pixel, input logic [15:0] old_table[16], input logic [15:0] new_table[16]);
      record_t         unused;
      int              c1;
      int              c2;
      int              best;
      logic [15:0]     tables[2][16];
      tables[0] = old_table;
      tables[1] = new_table;
      unused = model.evaluate(pixel);
      c1 = 0;
      for (int c = 0; c < 1024; c++)
        if (model.coarse[c] > model.coarse[c1])
          c1 = c;
      c2   = c1;
      best = -1;
      for (int c = 0; c < 1024; c++)
        if ((c - c1 >= model.sep || c1 - c >= model.sep) && model.coarse[c] > best) begin
          best = model.coarse[c];
          c2   = c;
        end
      for (int k = 0; k < 4; k++) begin
        refine_tables(c1, tables[k % 2], tables[k / 2], race_range_a[pixel][k], race_score_a[pixel][k]);
        refine_tables(c2, tables[k % 2], tables[k / 2], race_range_b[pixel][k], race_score_b[pixel][k]);
      end
      model.weight[0:15] = old_table;
    endfunction

    // The host clears the entry beside the largest of table 0 and writes it back, over and over,
    // while pixels that use the table are in their passes. Each fine pass may use the old or the
    // new table, so each peak has four allowed results. The largest entry is left alone because
    // the coarse passes use it as their flat weight, and a coarse pass with a smaller one could
    // lose a tie that it wins with the old table.
    task test_weight_race();
      logic [15:0] old_table[16];
      logic [15:0] new_table[16];
      bit          found_a;
      bit          found_b;
      int          writes;
      logic [15:0] word;

      $display("registers: weight writes racing the table loader");
      chip_reset();
      spi_write(ADDR_PERIOD0 + 7'd1, 16'd7919);
      spi_write(ADDR_PERIOD0 + 7'd2, 16'd6007);
      spi_write(ADDR_PERIOD0 + 7'd3, 16'd5003);
      write_tables(0, 1);
      for (int j = 0; j < 16; j++)
        old_table[j] = model.weight[j];
      new_table             = old_table;
      new_table[RACE_ENTRY] = 16'h0000;

      stream_clear();
      for (int i = 0; i < RACE_PIXELS; i++)
        add_target(random_below(65536), 24, 16, i == 0 ? 1 : 2);
      for (int i = 0; i < stream_count; i++) begin
        word = stream_word[i][15:0];
        if (word[15] && model.open)
          race_outcomes(model.number - 1, old_table, new_table);
        model.word(stream_word[i][31:16], word);
      end
      race_outcomes(model.number - 1, old_table, new_table);
      model.close();
      expected = model.records;

      quiet  = 1'b0;
      writes = 0;
      fork
        send_stream(1'b1);
        while (received.size() < RACE_PIXELS) begin
          spi_write(ADDR_WT_ADDR, 16'(RACE_ENTRY));
          spi_write(ADDR_WT_DATA, writes % 2 == 0 ? new_table[RACE_ENTRY] : old_table[RACE_ENTRY]);
          writes++;
        end
      join
      wait_records(RACE_PIXELS, 1'b0, record_budget(RACE_PIXELS, stream_count));
      quiet = 1'b1;
      spi_write(ADDR_WT_ADDR, 16'(RACE_ENTRY));
      spi_write(ADDR_WT_DATA, old_table[RACE_ENTRY]);
      $display("registers: %0d weight writes during %0d pixels", writes, RACE_PIXELS);

      if (received.size() != RACE_PIXELS)
        fail($sformatf("%0d records for %0d pixels with weight writes racing the loader", received.size(), RACE_PIXELS));
      foreach (received[i]) begin
        if (i >= RACE_PIXELS)
          break;
        found_a = 1'b0;
        found_b = 1'b0;
        for (int k = 0; k < 4; k++) begin
          if (received[i].range_a == race_range_a[i][k] && received[i].score_a == race_score_a[i][k])
            found_a = 1'b1;
          if (received[i].range_b == race_range_b[i][k] && received[i].score_b == race_score_b[i][k])
            found_b = 1'b1;
        end
        if (received[i].pixel !== expected[i].pixel || received[i].background !== expected[i].background ||
            received[i].flags !== expected[i].flags || !found_a || !found_b) begin
          fail($sformatf("pixel %0d with weight writes racing the loader", i));
          $display("  got      %s", record_text(received[i]));
          for (int k = 0; k < 4; k++)
            $display("  allowed  range A %0d score A %0d range B %0d score B %0d", race_range_a[i][k],
                     race_score_a[i][k], race_range_b[i][k], race_score_b[i][k]);
        end
      end
      spi_write(ADDR_WT_ADDR, 16'h0000);
      for (int j = 0; j < 16; j++)
        expect_read(ADDR_WT_DATA, old_table[j], "table 0 after the race");
    endtask

    // ------------------------------------------------------------------
    // A WEIGHT WRITE MEETING THE LOADER'S READ
    // ------------------------------------------------------------------

    // The loader wins a weight SRAM request in the same cycle, once (interface specification,
    // Shared resources). A host write of entry E that the arbiter takes in the cycle of the loader's
    // read of E, in the load before fine pass A1, therefore leaves A1 with the old entry, and the
    // write discards the copy, so B1, A2 and B2 load the new table. The same write one CLK cycle
    // earlier reaches the SRAM ahead of that read, so every pass has the new entry.
    //
    // The frame is timed in CLK cycles from an anchor: a CLK edge 1.0 to 2.5 ns after a TS_CLK edge,
    // so that the pixel's words cross to CLK in the same phase in every run. The anchor waits while
    // the two clocks drift into that phase. The frame starts TIE_LEAD after a CLK edge, with the SPI
    // master's start jitter held at 0. tie_cycles() gives, for each CLK period, the number of CLK
    // edges after the anchor at which the frame must start for its request to meet the loader's read
    // of entry 0; entry E's read comes E cycles later.
    //
    // These counts follow the pipeline, so a change of its length fails this case. In the
    // simulation of make check-bank-requesters a probe inside the arbiter confirms that each request
    // meets the read it aims at, and logs the edges from which the counts come: in this design the
    // load before A1 reads entry 0 on edge 4,565 at 8.333 ns and 4,580 at 6.667 ns, and the request
    // waits in the arbiter 120 and 148 edges after the frame's start, with either word cap. The
    // pixel's timing keeps these counts for anchors from 0.2 to 6.2 ns after the TS_CLK edge at
    // 8.333 ns and from 0.2 to 3.2 ns at 6.667 ns, and the request's for a TIE_LEAD of 2.0 to 8.0 ns
    // and of 0.3 to 6.3 ns.
    localparam real TIE_PHASE_MIN  = 1.0;
    localparam real TIE_PHASE_MAX  = 2.5;
    localparam real TIE_LEAD       = 4.0;     // ns after the CLK edge at which the frame starts
    localparam int  TIE_CELL       = 469;     // coarse step of both clusters
    localparam int  TIE_CYCLES_120 = 4565 - 120;
    localparam int  TIE_CYCLES_150 = 4580 - 148;

    int tie_entry;
    int tie_start = -1;                  // CLK edges from the anchor to the frame's start, -1 when idle
    int tie_lead;

    function int tie_cycles();
      int value;
      if ($value$plusargs("tie_cycles=%d", value))
        return value;
      if (clk_period > 8.3 && clk_period < 8.4)
        return TIE_CYCLES_120;
      if (clk_period > 6.6 && clk_period < 6.7)
        return TIE_CYCLES_150;
      fail($sformatf("weight tie: no frame timing for CLK %0.3f ns", clk_period));
      return -1;
    endfunction

    // Two clusters in one coarse step, 33 bins apart, of 24 and 22 photons. With table 0 as written,
    // fine pass A1 picks the larger; with one entry cleared that its best lane uses, the smaller
    // wins A1, and A2 then refines around the other cluster.
    function void tie_stream();
      stream_clear();
      add_cluster(64 * TIE_CELL - 20, 24, 1, 1'b1);
      add_cluster(64 * TIE_CELL + 13, 22, 0, 1'b0);
    endfunction

    // lead: 0 for the write whose request meets the loader's read of the entry, -1 for one cycle
    // earlier.
    task weight_tie_case(input int lead, input logic [15:0] old_table[16], input logic [15:0] new_table[16]);
      int          want_a;
      int          base;
      realtime     edge_time;
      int          tries;
      string       what;

      what = lead == 0 ? "in the cycle of the loader's read" : "one cycle ahead of the loader's read";
      chip_reset();
      spi_write(ADDR_PERIOD0 + 7'd1, 16'd7919);
      spi_write(ADDR_PERIOD0 + 7'd2, 16'd6007);
      spi_write(ADDR_PERIOD0 + 7'd3, 16'd5003);
      spi_write(ADDR_WT_ADDR, 16'(tie_entry));

      tie_stream();
      for (int i = 0; i < stream_count; i++)
        model.word(stream_word[i][31:16], stream_word[i][15:0]);
      race_outcomes(model.number - 1, old_table, new_table);
      model.close();
      expected = model.records;
      want_a   = lead == 0 ? 2 : 3;

      base = tie_cycles();
      if (base < 0)
        return;
      tries = 0;
      do begin
        @(posedge TS_CLK);
        edge_time = $realtime;
        @(posedge CLK);
        tries++;
      end while (($realtime - edge_time < TIE_PHASE_MIN || $realtime - edge_time > TIE_PHASE_MAX) && tries < 20000);
      if (tries == 20000) begin
        fail("weight tie: CLK never came 1.0 to 2.5 ns after TS_CLK in 20,000 TS_CLK cycles");
        return;
      end
      tie_lead  = lead;
      tie_start = base + tie_entry + lead;
      fork
        send_stream(1'b0);
        begin
          repeat (tie_start)
            @(posedge CLK);
          #(TIE_LEAD);
          spi_steady = 1'b1;
          spi_write(ADDR_WT_DATA, new_table[tie_entry]);
          spi_steady = 1'b0;
        end
      join
      wait_records(1, 1'b0, record_budget(1, stream_count));
      tie_start = -1;

      if (received.size() != 1)
        fail($sformatf("weight tie: %0d records for one pixel with the write %s", received.size(), what));
      else if (received[0].pixel !== expected[0].pixel || received[0].background !== expected[0].background ||
               received[0].flags !== expected[0].flags ||
               received[0].range_a != race_range_a[0][want_a] || received[0].score_a != race_score_a[0][want_a] ||
               received[0].range_b != race_range_b[0][3] || received[0].score_b != race_score_b[0][3]) begin
        fail($sformatf("weight tie: write of entry %0d %s gave the wrong record", tie_entry, what));
        $display("  got      %s", record_text(received[0]));
        $display("  expected range A %0d score A %0d range B %0d score B %0d (A1 with the %s entry)",
                 race_range_a[0][want_a], race_score_a[0][want_a], race_range_b[0][3], race_score_b[0][3],
                 lead == 0 ? "old" : "new");
      end
      spi_write(ADDR_WT_ADDR, 16'(tie_entry));
      spi_write(ADDR_WT_DATA, old_table[tie_entry]);
    endtask

    // Table 0 as the race above writes it, and the first entry whose clearing moves peak A's
    // result when only fine pass A1 keeps the old entry.
    task test_weight_tie();
      logic [15:0] old_table[16];
      logic [15:0] new_table[16];

      $display("registers: a weight write meeting the table loader's read");
      chip_reset();
      write_tables(0, 1);
      for (int j = 0; j < 16; j++)
        old_table[j] = model.weight[j];
      spi_write(ADDR_PERIOD0 + 7'd1, 16'd7919);
      spi_write(ADDR_PERIOD0 + 7'd2, 16'd6007);
      spi_write(ADDR_PERIOD0 + 7'd3, 16'd5003);
      tie_entry = -1;
      for (int e = 0; e < 16 && tie_entry < 0; e++) begin
        new_table    = old_table;
        new_table[e] = 16'h0000;
        tie_stream();
        model.restart();
        for (int i = 0; i < stream_count; i++)
          model.word(stream_word[i][31:16], stream_word[i][15:0]);
        race_outcomes(model.number - 1, old_table, new_table);
        model.restart();
        if (race_range_a[0][2] != race_range_a[0][3] || race_score_a[0][2] != race_score_a[0][3])
          tie_entry = e;
      end
      if (tie_entry < 0) begin
        fail("weight tie: no entry of table 0 whose clearing in fine pass A1 alone changes the record");
        return;
      end
      new_table            = old_table;
      new_table[tie_entry] = 16'h0000;
      $display("registers: entry %0d cleared, A1 alone old: range A %0d score A %0d; all new: range A %0d score A %0d",
               tie_entry, race_range_a[0][2], race_score_a[0][2], race_range_a[0][3], race_score_a[0][3]);
      weight_tie_case(-1, old_table, new_table);
      weight_tie_case(0, old_table, new_table);
    endtask

    // ------------------------------------------------------------------
    // WRITES WITH A SLOW CLK
    // ------------------------------------------------------------------

    localparam real SLOW_CLK_PERIOD = 20.0;
    localparam int  SLOW_WRITES     = 10;
    localparam int  SLOW_WT_ADDRESS = 8'hB3;

    // At 50 MHz the CLK side takes a write request up to 60 ns after bit 24, so after the 25th SCLK
    // edge of a 32-bit frame, and the held request must not move while the frame runs on. The
    // reads wait until CLK is back at 120 MHz, because at 50 MHz a read's answer would come after
    // bit 14.
    task test_slow_clock();
      logic [6:0]  addresses[SLOW_WRITES];
      logic [15:0] values[SLOW_WRITES];
      logic [15:0] unused;
      logic [15:0] irq_before;
      int          baseline[4];
      real         functional_period;

      $display("registers: write frames of 32 bits with CLK at %0.1f ns", SLOW_CLK_PERIOD);
      addresses = '{ADDR_PERIOD0, ADDR_IDLE_CYCLES, ADDR_SEP, ADDR_BG_K0 + 7'd2, ADDR_BG_THR0 + 7'd9,
                    ADDR_IRQ_MASK, ADDR_WT_ADDR, ADDR_WT_DATA, ADDR_WT_DATA, ADDR_WT_DATA};
      values    = '{16'd4099, 16'd1500, 16'd37, 16'd201, 16'd12345,
                    16'h0006, 16'(SLOW_WT_ADDRESS), 16'h1D2B, 16'hE470, 16'h0F5C};
      expect_idle("before the slow CLK");
      read_counters(baseline);
      spi_read(ADDR_IRQ_STATUS, irq_before);

      // CLK slows at a rising edge with no pixel in flight and TS_VLD low
      @(posedge CLK);
      functional_period = clk_period;
      clk_period        = SLOW_CLK_PERIOD;
      res_edges         = 0;
      repeat (4)
        @(posedge CLK);

      foreach (addresses[i]) begin
        spi_frame({1'b0, addresses[i]}, values[i], 32, unused);
        model.write(addresses[i], values[i]);
      end

      // the last weight write completes within 35 CLK cycles
      repeat (35)
        @(posedge CLK);
      clk_period = functional_period;
      res_edges  = 0;
      repeat (4)
        @(posedge CLK);

      // written values, and every other register unchanged
      check_registers("written with CLK at 50 MHz", 1'b1);
      spi_write(ADDR_WT_ADDR, 16'(SLOW_WT_ADDRESS - 1));
      for (int a = SLOW_WT_ADDRESS - 1; a <= SLOW_WT_ADDRESS + 3; a++)
        expect_read(ADDR_WT_DATA, model.weight[a], $sformatf("weight entry %0d with CLK at 50 MHz", a));
      expect_idle("after the slow CLK");
      expect_irq_status(irq_before, "after the slow CLK");
      check_counters(baseline, 0, 0, 0, 0, "writes with CLK at 50 MHz");
    endtask


    // A write frame that leaves the model alone, for frames the chip must ignore.
    task raw_write(input logic [6:0] address, input logic [15:0] data, input int bits);
      logic [15:0] unused;
      spi_frame({1'b0, address}, data, bits, unused);
    endtask

    task test_spi_edge();
      logic [15:0] data;
      real         lags[7];
      int          address;
      lags = '{0.0, 0.5, 1.0, 2.0, 5.0, 10.0, 19.0};
      spi_cs_high = CS_HIGH;
      write_tables(0, 1);

      // SPI_CS_N rising soon after the last falling edge: the write has landed at bit 24
      foreach (lags[i]) begin
        spi_cs_lag = lags[i];
        spi_write(ADDR_IRQ_MASK, 16'(i % 7 + 1));
        spi_write(ADDR_PERIOD0 + 7'(i % 4), 16'(1100 + 37 * i));
        spi_write(ADDR_BG_THR0 + 7'(i), 16'(next_random()));
        spi_write(ADDR_WT_ADDR, 16'(16 * i + 5));
        spi_write(ADDR_WT_DATA, 16'(next_random()));
        spi_write(ADDR_WT_DATA, 16'(next_random()));
        spi_cs_lag = SCLK_HALF;
        check_registers($sformatf("SPI_CS_N %0.1f ns after the last falling edge", lags[i]), 1'b0);
        spi_write(ADDR_WT_ADDR, 16'(16 * i + 5));
        expect_read(ADDR_WT_DATA, model.weight[16 * i + 5], "weight written with a short SPI_CS_N lag");
        expect_read(ADDR_WT_DATA, model.weight[16 * i + 6], "weight written with a short SPI_CS_N lag");
      end

      // a read right after a write, 40 ns apart, sees the new value
      for (int i = 0; i < 12; i++) begin
        address = i % 2 == 0 ? ADDR_IDLE_CYCLES : ADDR_BG_K0 + 7'(i % 4);
        spi_write(7'(address), 16'(next_random()));
        expect_read(7'(address), 16'(model.read_value(7'(address))), "read right after a write");
      end

      // bits after 24 of a write and after 32 of a read are ignored
      spi_frame({1'b0, ADDR_SEP}, 16'h0123, 40, data);
      model.write(ADDR_SEP, 16'h0123);
      expect_read(ADDR_SEP, 16'h0123, "write frame of 40 bits");
      spi_frame({1'b1, ADDR_SEP}, 16'h0000, 40, data);
      if (data !== 16'h0123)
        fail($sformatf("read frame of 40 bits gave %h", data));
      expect_read(ADDR_SEP, 16'h0123, "after a read frame of 40 bits");
      expect_read(ADDR_ID, CHIP_ID, "after a read frame of 40 bits");
      spi_cs_high = 60.0;
    endtask

    // ------------------------------------------------------------------
    // SPI LOCK WINDOW RUN
    // ------------------------------------------------------------------

    // A frame driven here rather than by the master, so that SPI_CS_N falls at an exact time and the
    // first SCLK edge may follow it by as little as 2 ns, which the 18 ns input delay allows.
    task window_frame(input logic [7:0] command, input logic [15:0] data, input real lead,
                      output logic [15:0] data_in);
      logic [31:0] out;
      out      = {command, data, 8'(next_random())};
      data_in  = 16'h0000;
      SPI_CS_N = 1'b0;
      SPI_MOSI = out[31];
      #(lead);
      for (int e = 1; e <= 32; e++) begin
        if (command[7] && e >= 17)
          data_in[32 - e] = SPI_MISO;
        else if (SPI_MISO !== 1'b0)
          fail($sformatf("SPI_MISO %b outside read data, edge %0d of command %h in the lock window",
                         SPI_MISO, e, command));
        SCLK = 1'b1;
        #(SCLK_HALF);
        SCLK = 1'b0;
        #(MOSI_DELAY);
        SPI_MOSI = e < 32 ? out[31 - e] : 1'b0;
        #(SCLK_HALF - MOSI_DELAY);
      end
      SPI_CS_N = 1'b1;
      #(CS_HIGH);
    endtask

    // RST_N released shortly after a CLK edge, then a frame after `offset` ns, or with `cut` > 0 a
    // frame that RST_N joins after its edge `cut`.
    task window_access(input logic [7:0] command, input logic [15:0] data, input real offset,
                       input int cut, input real lead, output logic [15:0] data_in);
      assert_reset();
      #(reset_ns);
      @(posedge CLK);
      #(1.0);
      if (cut == 0) begin
        RST_N = 1'b1;
        #(offset);
        window_frame(command, data, lead, data_in);
      end else
        fork
          window_frame(command, data, lead, data_in);
          begin
            #(lead + 2.0 * SCLK_HALF * real'(cut - 1) + SCLK_HALF / 2.0);
            RST_N = 1'b1;
          end
        join
      clear_results();
    endtask

    // A write of 32 bits: one that lost its first bits would still end, to a shifted address. It must
    // change exactly its own register or nothing.
    task window_write(input logic [6:0] address, input real offset, input int cut, input real lead,
                      input string what, output bit taken);
      lrp_reference fresh;
      logic [15:0]  data;
      logic [15:0]  value;
      logic [15:0]  unused;
      int           old_value;
      int           new_value;
      fresh  = new(clk_period);
      old_value = fresh.read_value(address);
      do begin
        data = 16'(next_random());
        fresh.write(address, data);
        new_value = fresh.read_value(address);
      end while (new_value == old_value);

      window_access({1'b0, address}, data, offset, cut, lead, unused);
      spi_read(address, value);
      taken = value == 16'(new_value);
      if (taken)
        model.write(address, data);
      else if (value != 16'(old_value))
        fail($sformatf("%s: write of %h to %h left %h", what, data, address, value));
      check_registers(what, 1'b0);
    endtask

    // A read returns its register or all zeros. A read of WT_DATA that was taken has stepped WT_ADDR.
    task window_read(input logic [6:0] address, input real offset, input int cut, input real lead,
                     input string what, output bit taken);
      logic [15:0] data;
      logic [15:0] value;
      if (address == ADDR_WT_DATA)
        value = model.weight[0];
      else
        value = 16'(model.read_value(address));
      window_access({1'b1, address}, 16'(next_random()), offset, cut, lead, data);
      taken = data === value;
      if (!taken && data !== 16'h0000)
        fail($sformatf("%s: read of %h gave %h, expected %h or 0", what, address, data, value));
      if (address == ADDR_WT_DATA) begin
        if (taken)
          model.wt_address = 1;
        expect_read(ADDR_WT_ADDR, taken ? 16'h0001 : 16'h0000, what);
      end
    endtask

    task test_spi_lock_window();
      logic [6:0] writes[$];
      logic [6:0] reads[$];
      real        write_phases[3];
      real        read_phases[3];
      real        leads[4];
      int         cuts[4];
      int         taken_writes[11];
      int         taken_reads[11];
      int         frames;
      real        offset;
      bit         taken;
      string      what;

      writes = '{ADDR_IRQ_MASK, ADDR_PERIOD0, ADDR_IDLE_CYCLES, ADDR_SEP, ADDR_BG_K0 + 7'd1,
                 ADDR_BG_THR0 + 7'd4, ADDR_WT_ADDR, ADDR_PERIOD0 + 7'd3, ADDR_BG_THR0 + 7'd14};
      reads  = '{ADDR_ID, ADDR_PERIOD0 + 7'd2, ADDR_IDLE_CYCLES, ADDR_WT_DATA, ADDR_SEP, ADDR_BG_K0 + 7'd3,
                 ADDR_BG_THR0 + 7'd9};
      write_phases = '{0.1, 0.45, 0.8};
      read_phases  = '{0.25, 0.6, 0.95};
      leads        = '{2.0, 7.0, 12.0, 20.0};
      spi_write(ADDR_WT_ADDR, 16'h0000);
      spi_write(ADDR_WT_DATA, 16'hA5C3);

      // frames in progress when RST_N rises are ignored
      $display("spi_lock_window: frames in progress when RST_N rises");
      cuts = '{1, 3, 6, 8};
      foreach (cuts[i]) begin
        what = $sformatf("frame with RST_N released after edge %0d", cuts[i]);
        window_write(writes[i], 0.0, cuts[i], leads[i], what, taken);
        if (taken)
          fail($sformatf("%s: the write was taken", what));
        window_read(reads[i], 0.0, cuts[i] + 6, leads[i], what, taken);
        if (taken)
          fail($sformatf("%s: the read was taken", what));
      end

      // frames begun in each CLK cycle after RST_N rises, at three phases each for writes and reads
      $display("spi_lock_window: frames begun after RST_N rises");
      frames = 0;
      for (int cycle = 0; cycle < 11; cycle++) begin
        taken_writes[cycle] = 0;
        taken_reads[cycle]  = 0;
        for (int p = 0; p < 3; p++) begin
          offset = (real'(cycle) + write_phases[p]) * clk_period;
          what   = $sformatf("write begun %0.2f ns after RST_N rose", offset);
          window_write(writes[frames % writes.size()], offset, 0, leads[frames % 4], what, taken);
          if (taken)
            taken_writes[cycle]++;
          else if (cycle >= 8)
            fail($sformatf("%s: ignored", what));

          offset = (real'(cycle) + read_phases[p]) * clk_period;
          what   = $sformatf("read begun %0.2f ns after RST_N rose", offset);
          window_read(reads[frames % reads.size()], offset, 0, leads[(frames + 1) % 4], what, taken);
          if (taken)
            taken_reads[cycle]++;
          else if (cycle >= 8)
            fail($sformatf("%s: ignored", what));
          frames++;
        end
        $display("spi_lock_window: CLK cycle %0d after RST_N: %0d of 3 writes and %0d of 3 reads taken",
                 cycle, taken_writes[cycle], taken_reads[cycle]);
      end
    endtask

    // ------------------------------------------------------------------
    // RESET RUN
    // ------------------------------------------------------------------

    task expect_reset_state(input string what);
      check_registers(what, 1'b0);
      expect_read(ADDR_STATUS, 16'h0000, what);
      expect_irq_status(0, what);
      for (int i = 0; i < 4; i++)
        expect_read(ADDR_CNT_RANGE + 7'(i), 16'h0000, what);
    endtask

    task configure();
      spi_write(ADDR_PERIOD0 + 7'd1, 16'd6011);
      spi_write(ADDR_PERIOD0 + 7'd3, 16'd4099);
      spi_write(ADDR_SEP, 16'd24);
      spi_write(ADDR_BG_K0 + 7'd2, 16'd40);
      spi_write(ADDR_IRQ_MASK, 16'h0005);
    endtask

    // A pixel of `words` words, one word per TS_CLK from now, with the model following.
    task send_pixel(input int words);
      stream_clear();
      add_pixel(words, 0, 0);
      for (int i = 0; i < stream_count; i++)
        send_word(stream_word[i][15:0]);
      ts_slot(1'b0, 16'h0000);
    endtask

    // Closes the open pixel by the time-out and checks every record since the last reset.
    task finish_pixels(input string what);
      ts_idle(long_gap());
      model.close();
      expected = model.records;
      wait_records(expected.size(), 1'b0, 30000);
      void'(check_records(1'b0, what));
    endtask

    task test_resets();
      logic [15:0] data;
      int          count;
      longint      bit24_cycle;
      realtime     bit24_time;
      int          old_records;
      int          cuts[7];

      // RST_N alone in mid-traffic, landing in the middle of a record: nothing of the old pixels
      $display("resets: RST_N in mid-traffic");
      // comes out, every register is back at its reset value and the weight SRAM is kept
      write_tables(0, 1);
      for (int round = 0; round < 2; round++) begin
        configure();
        stream_clear();
        for (int i = 0; i < 4; i++)
          add_pixel(20, i == 0 ? 1 : 2, 0);
        quiet = 1'b0;
        send_stream(1'b1);
        wait (received.size() >= 1 && res_bytes == 9);
        assert_reset();
        #(reset_ns);
        if (round == 0) begin
          release_reset();
          repeat (20000)
            @(posedge CLK);
          quiet = 1'b1;
          if (received.size() != 0)
            fail($sformatf("%0d records after RST_N in mid-traffic", received.size()));
          expect_reset_state("after RST_N in mid-traffic");
          spi_write(ADDR_WT_ADDR, 16'h0000);
          for (int j = 0; j < 16; j++)
            expect_read(ADDR_WT_DATA, model.weight[j], "weight SRAM kept through RST_N");
        end else begin

          // first word on the fifth TS_CLK edge (taken even where 120 MHz asks for the sixth), first frame after 8 CLK
          fork
            begin
              RST_N = 1'b1;
              clear_results();
            end
            begin
              repeat (3)
                @(posedge TS_CLK);
              send_pixel(6);
            end
            begin
              repeat (8)
                @(posedge CLK);
              spi_write(ADDR_IRQ_MASK, 16'h0002);
            end
          join
          expect_read(ADDR_IRQ_MASK, 16'h0002, "first frame after RST_N");
          spi_write(ADDR_IRQ_MASK, 16'h0000);
          finish_pixels("first pixel after RST_N");
          quiet = 1'b1;
          expect_read(ADDR_CNT_RECORD, 16'd1, "CNT_RECORD after RST_N");
          expect_irq_status(IRQ_RECORD, "first pixel after RST_N");
        end
      end

      // words while RST_N is low are ignored
      $display("resets: words in reset");
      assert_reset();
      repeat (6)
        ts_slot(1'b1, 16'h8000 | 16'(next_random() & 16'h1FFF));
      ts_slot(1'b0, 16'h0000);
      release_reset();
      expect_reset_state("after words sent in reset");

      // soft reset alone in mid-traffic: records in the result buffer still leave whole, passes
      $display("resets: soft reset in mid-traffic");
      // in flight give none, the open pixel is dropped and numbering restarts at 0
      configure();
      stream_clear();
      for (int i = 0; i < 5; i++)
        add_pixel(20, i == 0 ? 1 : 2, 0);
      expect_stream();
      quiet = 1'b0;
      send_stream(1'b1);
      wait (received.size() >= 2);
      send_word(16'h8000 | 16'd333);
      send_word(16'h0000 | 16'd444);
      ts_idle(2);
      repeat (200)
        @(posedge CLK);
      fork
        begin
          spi_write(ADDR_CTRL, 16'h0001);
        end
        begin
          wait_edge(24);
          bit24_cycle = clk_count;
          bit24_time  = $realtime;
        end
      join
      spi_write(ADDR_BG_K0, 16'd17);

      // a stray word just after the datapath comes out of reset falls outside any pixel
      while ($realtime < bit24_time + 16.0 * clk_period - TS_PERIOD)
        @(posedge TS_CLK);
      ts_slot(1'b1, 16'h0000 | 16'd555);
      ts_slot(1'b0, 16'h0000);
      repeat (120)
        @(posedge CLK);
      old_records = 0;
      foreach (received[i])
        if (received_cycle[i] > bit24_cycle && received_cycle[i] <= bit24_cycle + 110)
          old_records++;
      if (old_records > 2)
        fail($sformatf("%0d records left after the soft reset, the result buffer holds 2", old_records));
      count = received.size();
      expected.delete();
      foreach (model.records[i])
        if (i < count)
          expected.push_back(model.records[i]);
      void'(check_records(1'b0, "records before the soft reset"));
      check_registers("after soft reset", 1'b0);
      expect_read(ADDR_CNT_RANGE, 16'd1, "stray word after soft reset");
      expect_read(ADDR_CNT_RECORD, 16'(count), "CNT_RECORD through soft reset");
      spi_read(ADDR_IRQ_STATUS, data);
      if (data !== 16'(IRQ_RECORD | IRQ_WORD_DROP))
        fail($sformatf("IRQ_STATUS %h after soft reset", data));
      spi_write(ADDR_IRQ_STATUS, 16'h0007);
      foreach (received[i])
        if (received_cycle[i] > bit24_cycle + 110)
          fail($sformatf("record of pixel %0d %0d CLK cycles after the soft reset", received[i].pixel,
                         received_cycle[i] - bit24_cycle));

      clear_results();
      model.restart();
      send_pixel(8);
      send_pixel(5);
      finish_pixels("pixels after soft reset");
      quiet = 1'b1;
      if (received.size() != 2)
        fail($sformatf("%0d records after the soft reset, 2 expected", received.size()));

      // the first pixel start may go 16 CLK cycles after bit 24 of the CTRL write
      $display("resets: first pixel after soft reset");
      fork
        spi_write(ADDR_CTRL, 16'h0001);
        begin
          wait_edge(24);
          bit24_time = $realtime;
          while ($realtime < bit24_time + 16.0 * clk_period - TS_PERIOD + TS_LAUNCH)
            @(posedge TS_CLK);
          clear_results();
          model.restart();
          #(TS_LAUNCH);
          send_pixel(4);
        end
      join
      spi_write(ADDR_SEP, 16'd30);
      expect_read(ADDR_SEP, 16'd30, "frame right after the soft reset frame");
      finish_pixels("first pixel after soft reset");

      // SPI_CS_N high mid-frame: a write cut before bit 24 writes nothing, and the next frame,
      $display("resets: cut frames");
      // 40 ns later, works
      spi_cs_high = CS_HIGH;
      cuts = '{1, 7, 8, 9, 16, 17, 23};
      foreach (cuts[i]) begin
        raw_write(ADDR_SEP, 16'h00AB, cuts[i]);
        spi_write(ADDR_IDLE_CYCLES, 16'(2000 + i));
        check_registers("cut write frame", 1'b0);
      end
      spi_write(ADDR_WT_ADDR, 16'h0004);
      spi_frame({1'b1, ADDR_WT_DATA}, 16'h0000, 7, data);
      expect_read(ADDR_WT_ADDR, 16'h0004, "read of WT_DATA cut before bit 8");
      spi_frame({1'b1, ADDR_WT_DATA}, 16'h0000, 8, data);
      model.wt_address++;
      expect_read(ADDR_WT_ADDR, 16'h0005, "read of WT_DATA cut at bit 8");
      spi_frame({1'b1, ADDR_WT_DATA}, 16'h0000, 20, data);
      model.wt_address++;
      expect_read(ADDR_WT_ADDR, 16'h0006, "read of WT_DATA cut at bit 20");
      spi_cs_high = 60.0;

      // RST_N released in the middle of a frame: the frame is ignored
      $display("resets: RST_N released mid-frame");
      foreach (cuts[i]) begin
        assert_reset();
        #(reset_ns);
        fork
          raw_write(ADDR_IRQ_MASK, 16'h0007, 24);
          begin
            wait_edge(cuts[i]);
            #(SCLK_HALF / 2.0);
            RST_N = 1'b1;
          end
        join
        clear_results();
        repeat (10)
          @(posedge CLK);
        expect_read(ADDR_IRQ_MASK, 16'h0000, $sformatf("frame with RST_N released after bit %0d", cuts[i]));
      end

      // RST_N swept over a word crossing into the CLK side
      $display("resets: RST_N over a word crossing");
      for (int step = 0; step < 20; step++) begin
        fork
          ts_slot(1'b1, 16'h8000 | 16'd100);
          begin
            @(posedge TS_CLK);
            #(TS_PERIOD - 5.0 + 3.3 * real'(step));
            assert_reset();
          end
        join
        ts_slot(1'b0, 16'h0000);
        #(reset_ns);
        release_reset();
        expect_read(ADDR_STATUS, 16'h0000, $sformatf("RST_N %0.1f ns after a word", -5.0 + 3.3 * real'(step)));
        expect_read(ADDR_CNT_RANGE, 16'h0000, "RST_N after a word");
      end
      send_pixel(7);
      finish_pixels("pixel after the crossing sweep");

      // RST_N swept over a write request crossing into the CLK side
      $display("resets: RST_N over a write request");
      for (int step = 0; step < 32; step++) begin
        fork
          raw_write(ADDR_PERIOD0, 16'h1234, 24);
          begin
            wait_edge(23);
            #(2.0 * SCLK_HALF - 20.0 + 0.5 * clk_period * real'(step));
            assert_reset();
            #(reset_ns);
            RST_N = 1'b1;
          end
        join
        clear_results();
        repeat (10)
          @(posedge CLK);
        expect_read(ADDR_PERIOD0, 16'h1FFF, $sformatf("RST_N %0d half cycles after a write's bit 24", step - 5));
      end

      // RST_N together with the soft reset, at the shortest length
      $display("resets: RST_N with the soft reset");
      for (int step = 0; step < 8; step++) begin
        fork
          spi_write(ADDR_CTRL, 16'h0001);
          begin
            wait_edge(24);
            repeat (2 * step)
              @(posedge CLK);
            assert_reset();
            #(reset_ns);
            release_reset();
          end
        join
        expect_read(ADDR_IRQ_MASK, 16'h0000, "RST_N with the soft reset");
        expect_read(ADDR_STATUS, 16'h0000, "RST_N with the soft reset");
      end
      send_pixel(9);
      finish_pixels("pixel after RST_N with the soft reset");

      // TS_CLK stopped 3 cycles after the last word, and a word held by a stopped TS_CLK
      $display("resets: stopped TS_CLK");
      send_pixel(6);
      ts_idle(2);
      @(posedge TS_CLK);
      ts_run = 1'b0;
      #(2.0 * real'(model.idle) * clk_period);
      TS_D   = 16'h8000 | 16'd2222;
      TS_VLD = 1'b1;
      model.word(long_gap(), TS_D);
      #(3000.0 * clk_period);
      ts_run = 1'b1;
      ts_slot(1'b0, 16'h0000);
      ts_idle(3);
      ts_run = 1'b0;
      #(2.0 * real'(model.idle) * clk_period);
      ts_run = 1'b1;
      finish_pixels("pixels around a stopped TS_CLK");
      expect_idle("after a stopped TS_CLK");
      expect_read(ADDR_CNT_RANGE, 16'h0000, "after a stopped TS_CLK");

      $display("resets: a pixel in capture mode");
      check_capture_mode();
    endtask

    // In capture mode the TS_CLK and SCLK domains run on CLK, here at 40 ns. RES_D carries the
    // scan chains, which hold state in a stitched netlist, so only RES_CLK, RES_VLD and IRQ are
    // judged during the pixel, and the counters once the chip is back in operation.
    task check_capture_mode();
      int      baseline[4];
      int      high;
      int      records;
      int      edges;
      real     functional_period;
      realtime last_edge;
      read_counters(baseline);
      spi_write(ADDR_IRQ_STATUS, 16'h0007);
      spi_write(ADDR_IRQ_MASK, 16'(IRQ_RECORD));
      spi_write(ADDR_IDLE_CYCLES, 16'd64);
      expect_idle("before capture mode");

      monitor_on = 1'b0;
      @(posedge CLK);
      TEST_MODE         = 1'b1;
      functional_period = clk_period;
      clk_period        = 40.0;
      repeat (20)
        @(posedge CLK);
      for (int i = 0; i < 8; i++) begin
        @(posedge CLK);
        #(TS_LAUNCH);
        TS_VLD = 1'b1;
        TS_D   = {i == 0, 2'(i % 4), 13'(1000 + 37 * i)};
      end
      @(posedge CLK);
      #(TS_LAUNCH);
      TS_VLD = 1'b0;

      // RES_VLD high for 18 RES_CLK cycles, once
      high    = 0;
      records = 0;
      edges   = 0;
      while (edges < 6000 && !(records == 1 && high == 0 && IRQ === 1'b1)) begin
        @(posedge RES_CLK);
        if (edges > 0 && ($realtime - last_edge > 80.01 || $realtime - last_edge < 79.99))
          fail($sformatf("RES_CLK period %0.3f ns in capture mode", $realtime - last_edge));
        last_edge = $realtime;
        edges++;
        if (RES_VLD === 1'b1)
          high++;
        else if (RES_VLD !== 1'b0)
          fail("RES_VLD unknown in capture mode");
        else if (high != 0) begin
          if (high != 18)
            fail($sformatf("RES_VLD high for %0d cycles in capture mode", high));
          records++;
          high = 0;
        end
      end
      if (records != 1 || IRQ !== 1'b1)
        fail($sformatf("%0d records and IRQ %b for a pixel in capture mode", records, IRQ));

      @(posedge CLK);
      TEST_MODE  = 1'b0;
      clk_period = functional_period;
      repeat (20)
        @(posedge CLK);
      res_edges  = 0;
      monitor_on = 1'b1;
      check_counters(baseline, 0, 0, 0, 1, "pixel in capture mode");
      expect_irq_status(IRQ_RECORD, "pixel in capture mode");
      spi_write(ADDR_IRQ_STATUS, 16'h0007);
      spi_write(ADDR_IRQ_MASK, 16'h0000);
      spi_write(ADDR_IDLE_CYCLES, 16'h0400);
      expect_idle("after capture mode");
    endtask

    // ------------------------------------------------------------------
    // STOPPED CLOCKS
    // ------------------------------------------------------------------

    // Both clocks stop low, each after a falling edge.
    task stop_clocks();
      clk_run = 1'b0;
      ts_run  = 1'b0;
      wait (CLK === 1'b0 && TS_CLK === 1'b0);
    endtask

    // The clocks run again with RST_N still low, for the shortest reset of 4 cycles of each.
    task start_clocks_in_reset();
      clk_run = 1'b1;
      ts_run  = 1'b1;
      fork
        repeat (5)
          @(posedge CLK);
        repeat (5)
          @(posedge TS_CLK);
      join
    endtask

    task expect_outputs_cleared(input string what);
      if (RES_VLD !== 1'b0 || RES_D !== 8'h00 || IRQ !== 1'b0 || SPI_MISO !== 1'b0)
        fail($sformatf("%s: RES_VLD %b RES_D %h IRQ %b SPI_MISO %b", what, RES_VLD, RES_D, IRQ, SPI_MISO));
    endtask

    // RST_N asserted while CLK and TS_CLK are stopped, once in the middle of a record with IRQ
    // high and once in the data of a read frame. The outputs must clear with no clock edge, and
    // the clocks then run for the shortest reset before RST_N rises.
    task test_stopped_clocks();
      logic [15:0] data;

      $display("resets: RST_N with the clocks stopped in a record");
      write_tables(0, 1);
      configure();
      clear_results();
      stream_clear();
      for (int i = 0; i < 3; i++)
        add_pixel(20, i == 0 ? 1 : 2, 0);
      quiet = 1'b0;
      send_stream(1'b1);
      wait (received.size() >= 1 && res_bytes == 9);
      stop_clocks();
      if (RES_VLD !== 1'b1 || IRQ !== 1'b1)
        fail($sformatf("clocks stopped with RES_VLD %b and IRQ %b, not in a record with IRQ high", RES_VLD, IRQ));
      assert_reset();
      #(0.5);
      expect_outputs_cleared("RST_N with the clocks stopped in a record");
      #(20.0 * clk_period);
      expect_outputs_cleared("clocks stopped in reset");
      start_clocks_in_reset();
      release_reset();
      repeat (3000)
        @(posedge CLK);
      if (received.size() != 0)
        fail($sformatf("%0d records after RST_N with the clocks stopped", received.size()));
      quiet = 1'b1;
      expect_reset_state("after RST_N with the clocks stopped");
      spi_write(ADDR_WT_ADDR, 16'h0000);
      for (int j = 0; j < 16; j++)
        expect_read(ADDR_WT_DATA, model.weight[j], "weight SRAM kept through RST_N with the clocks stopped");
      send_pixel(9);
      finish_pixels("first pixel after RST_N with the clocks stopped");
      expect_read(ADDR_CNT_RECORD, 16'd1, "CNT_RECORD after RST_N with the clocks stopped");

      // bit 14 of ID is 1 and is on SPI_MISO between edges 17 and 18
      $display("resets: RST_N with the clocks stopped in a read frame");
      spi_write(ADDR_IRQ_MASK, 16'(IRQ_RECORD));
      fork
        spi_frame({1'b1, ADDR_ID}, 16'h0000, 32, data);
        begin
          wait_edge(17);
          #(SCLK_HALF / 2.0);
          stop_clocks();
          if (SPI_MISO !== 1'b1 || IRQ !== 1'b1)
            fail($sformatf("clocks stopped with SPI_MISO %b and IRQ %b, not in read data with IRQ high", SPI_MISO, IRQ));
          assert_reset();
          #(0.5);
          expect_outputs_cleared("RST_N with the clocks stopped in a read frame");
          #(4.0 * SCLK_HALF);
          expect_outputs_cleared("read frame in reset");
        end
      join
      start_clocks_in_reset();
      release_reset();
      expect_reset_state("after RST_N with the clocks stopped in a read frame");
      expect_read(ADDR_ID, CHIP_ID, "after RST_N with the clocks stopped in a read frame");
    endtask

    // ------------------------------------------------------------------
    // RESET IN CAPTURE MODE
    // ------------------------------------------------------------------

    // A scan tester pulses RST_N between capture clocks with CLK stopped. Words taken in capture
    // mode move both FIFO pointers and the synchronized write pointer, and the pulse must bring
    // all of them back to 0, so no word, record or count survives it.
    task test_capture_reset();
      real functional_period;
      int  high;

      $display("resets: RST_N pulsed in capture mode with CLK stopped");
      chip_reset();
      monitor_on = 1'b0;
      @(posedge CLK);
      TEST_MODE         = 1'b1;
      functional_period = clk_period;
      clk_period        = 40.0;
      repeat (20)
        @(posedge CLK);
      for (int i = 0; i < 12; i++) begin
        @(posedge CLK);
        #(TS_LAUNCH);
        TS_VLD = 1'b1;
        TS_D   = {i % 4 == 0, 2'(i % 4), 13'(300 + 11 * i)};
      end
      @(posedge CLK);
      #(TS_LAUNCH);
      TS_VLD = 1'b0;
      repeat (10)
        @(posedge CLK);

      stop_clocks();
      RST_N = 1'b0;
      model.reset_registers();
      #(20.0);
      RST_N = 1'b1;
      #(20.0);
      clk_run = 1'b1;
      ts_run  = 1'b1;

      high = 0;
      repeat (3000) begin
        @(posedge CLK);
        if (RES_VLD !== 1'b0)
          high++;
      end
      if (high != 0)
        fail($sformatf("RES_VLD high for %0d cycles after RST_N pulsed in capture mode", high));

      @(posedge CLK);
      TEST_MODE  = 1'b0;
      clk_period = functional_period;
      repeat (20)
        @(posedge CLK);
      res_edges  = 0;
      clear_results();
      monitor_on = 1'b1;
      expect_reset_state("after RST_N pulsed in capture mode");
      send_pixel(9);
      finish_pixels("first pixel after RST_N pulsed in capture mode");
      expect_read(ADDR_CNT_RECORD, 16'd1, "CNT_RECORD after RST_N pulsed in capture mode");
    endtask

    // ------------------------------------------------------------------
    // CAPTURE RESET RUN
    // ------------------------------------------------------------------

    // RST_N pulsed between capture clocks with CLK stopped low or high, after registers were moved
    // from their reset values and words taken in capture mode moved the FIFO pointers. The pulse
    // alone must bring back the reset state: no record, IRQ or count comes of the old words, and
    // the first pixel afterwards is pixel 0 with one record.
    task capture_pulse(input int words, input logic stop_level, input bit ts_stopped);
      string what;
      real   functional_period;
      int    valid_high;
      int    irq_high;

      if (stop_level)
        what = "RST_N pulsed in capture mode with CLK stopped high";
      else
        what = "RST_N pulsed in capture mode with CLK stopped low";
      $display("capture_reset: %s, %0d words before", what, words);
      spi_write(ADDR_IRQ_MASK, 16'h0007);
      spi_write(ADDR_IDLE_CYCLES, 16'd64);
      spi_write(ADDR_WT_ADDR, 16'h0055);
      check_registers({what, ", before the pulse"}, 1'b0);

      monitor_on = 1'b0;
      @(posedge CLK);
      TEST_MODE         = 1'b1;
      functional_period = clk_period;
      clk_period        = 40.0;
      repeat (20)
        @(posedge CLK);
      for (int i = 0; i < words; i++) begin
        @(posedge CLK);
        #(TS_LAUNCH);
        TS_VLD = 1'b1;
        TS_D   = {i % 4 == 0, 2'(i % 4), 13'(300 + 11 * i)};
      end
      @(posedge CLK);
      #(TS_LAUNCH);
      TS_VLD = 1'b0;
      repeat (10)
        @(posedge CLK);

      clk_stop_level = stop_level;
      clk_run        = 1'b0;
      ts_run         = !ts_stopped;
      wait (CLK === stop_level);
      #(10.0);
      model.reset_registers();
      pulse_request = 1'b1;
      wait (!pulse_request);
      #(20.0);
      clk_run        = 1'b1;
      ts_run         = 1'b1;
      clk_stop_level = 1'b0;

      valid_high = 0;
      irq_high   = 0;
      repeat (3000) begin
        @(posedge CLK);
        if (RES_VLD !== 1'b0)
          valid_high++;
        if (IRQ !== 1'b0)
          irq_high++;
      end
      if (valid_high != 0)
        fail($sformatf("RES_VLD high for %0d cycles after %s", valid_high, what));
      if (irq_high != 0)
        fail($sformatf("IRQ high for %0d cycles after %s", irq_high, what));

      @(posedge CLK);
      TEST_MODE  = 1'b0;
      clk_period = functional_period;
      repeat (20)
        @(posedge CLK);
      res_edges  = 0;
      clear_results();
      monitor_on = 1'b1;
      expect_reset_state({"after ", what});
      send_pixel(9);
      finish_pixels({"first pixel after ", what});
      expect_read(ADDR_CNT_RECORD, 16'd1, {"CNT_RECORD after ", what});
      spi_write(ADDR_IRQ_STATUS, 16'h0007);
    endtask

    // +clock_stop=low or +clock_stop=high runs one case alone
    task test_capture_pulses();
      string clock_stop;
      if (!$value$plusargs("clock_stop=%s", clock_stop))
        clock_stop = "";
      write_tables(0, 1);
      if (clock_stop != "high")
        capture_pulse(12, 1'b0, 1'b1);
      if (clock_stop != "low")
        capture_pulse(7, 1'b1, 1'b0);
    endtask

    // ------------------------------------------------------------------
    // TABLE RUN
    // ------------------------------------------------------------------

    // A pixel of `photons` words on one range, spread over the periods, and `noise` uniform words.
    function void add_target(input int range, input int photons, input int noise, input int gap_before);
      int p;
      int bin;
      for (int i = 0; i < photons + noise; i++) begin
        p = random_below(4);
        if (i < photons)
          bin = model.wrap(range + random_below(2), model.period[p]);
        else
          bin = random_below(model.period[p]);
        stream_add(i == 0 ? gap_before : 0, {i == 0, 2'(p), 13'(bin)});
      end
    endfunction

    // A cluster of photons on exactly one range, one period after another.
    function void add_cluster(input int range, input int photons, input int gap_before, input bit start);
      int p;
      for (int i = 0; i < photons; i++) begin
        p = i % 4;
        stream_add(i == 0 ? gap_before : 0, {start && i == 0, 2'(p), 13'(model.wrap(range, model.period[p]))});
      end
    endfunction

    // Table 0 with weight only in entries 7 and 8, so each fine lane sees just four bins (pass 1)
    // or two (pass 2) around its candidate and a lane that misses its window cannot be covered
    // by a neighbour.
    task write_sharp_table(input logic [15:0] weight);
      spi_write(ADDR_WT_ADDR, 16'h0000);
      for (int j = 0; j < 16; j++)
        spi_write(ADDR_WT_DATA, j == 7 || j == 8 ? weight : 16'h0000);
    endtask

    task run_directed(input string name);
      int missing;
      expect_stream();
      run_stream(name, 1'b0, 1'b1, model.count_range, model.count_cap, 0, missing);
    endtask

    task test_tables();
      int levels[15];
      int edges[6];
      int centre;
      edges = '{-30, -12, -3, 2, 65530, 65535};
      run_case("tables");

      // a target at every offset of a coarse step, so every lane wins a fine pass somewhere
      $display("tables: targets at the 64 offsets of a coarse step");
      chip_reset();
      spi_write(ADDR_PERIOD0 + 7'd1, 16'd7919);
      spi_write(ADDR_PERIOD0 + 7'd2, 16'd6007);
      spi_write(ADDR_PERIOD0 + 7'd3, 16'd5003);
      write_tables(0, 1);
      stream_clear();
      for (int offset = 0; offset < 64; offset++)
        add_target(64 * (1 + random_below(1022)) + offset, 10, 2, offset == 0 ? 1 : 2);
      run_directed("coarse step offsets");

      // targets just below range 0 and near the top, where fine candidates fall outside 0 to
      // 65535 and their lanes must stay disabled
      $display("tables: targets at the ends of the range");
      stream_clear();
      foreach (edges[i])
        add_target(edges[i], 12, 0, i == 0 ? 1 : 2);
      run_directed("ends of the range");

      // sharp table: a cluster at each offset of a coarse step, seen by at most one lane of fine
      // pass 1, whose lowest lane wins the tie at 0 when none sees it; then a strong cluster 9
      // bins above the fine pass 1 winner, which lane 19 takes in fine pass 2 with a score
      // above 2^23, and a weaker one 10 bins below, which lane 0 takes
      $display("tables: sharp table");
      write_sharp_table(16'hFFFF);
      stream_clear();
      for (int offset = 0; offset < 64; offset++)
        add_cluster(64 * (2 + random_below(1018)) + offset, 12, offset == 0 ? 1 : 2, 1'b1);
      centre = 64 * (2 + random_below(1018));
      add_cluster(centre, 100, 2, 1'b1);
      add_cluster(centre + 9, 200, 0, 1'b0);
      centre = 64 * (2 + random_below(1018));
      add_cluster(centre, 20, 2, 1'b1);
      add_cluster(centre - 10, 30, 0, 1'b0);
      run_directed("sharp table");

      // thresholds, some just above a bit that decides them, with every table written, and a
      // table rewritten between pixels that use it
      $display("tables: thresholds and table rewrites");
      chip_reset();
      write_tables(0, 16);
      for (int p = 0; p < 4; p++)
        spi_write(ADDR_BG_K0 + 7'(p), 16'(200 + 17 * p));
      for (int i = 0; i < 15; i++) begin
        levels[i] = i % 2 == 0 ? random_below(64) : (1 << (5 + i / 2 + random_below(4))) + random_below(16);
        spi_write(ADDR_BG_THR0 + 7'(i), 16'(levels[i]));
      end
      stream_clear();
      for (int i = 0; i < 12; i++)
        add_target(random_below(65536), 6 + random_below(40), random_below(20), i == 0 ? 1 : 2);
      run_directed("thresholds");
      // each threshold in turn 2^b plus a little, for b = 5 to 15, above the level of every pixel;
      // a lost bit b would put the threshold below the level and move the table index
      for (int round = 0; round < 11; round++) begin
        for (int i = 0; i < 15; i++)
          spi_write(ADDR_BG_THR0 + 7'(i), 16'((1 << (5 + (i + round) % 11)) + i % 4));
        stream_clear();
        add_target(random_below(65536), 20, 0, long_gap());
        run_directed($sformatf("threshold bits, round %0d", round));
      end

      for (int round = 0; round < 3; round++) begin
        write_tables(round, 1);
        for (int i = 0; i < 15; i++)
          spi_write(ADDR_BG_THR0 + 7'(i), 16'(i < round ? 0 : 16'hFFFF));
        stream_clear();
        add_target(random_below(65536), 12, 4, long_gap());
        run_directed($sformatf("table %0d rewritten", round));
        spi_write(ADDR_WT_ADDR, 16'(16 * round));
        for (int j = 0; j < 16; j++)
          spi_write(ADDR_WT_DATA, 16'(next_random() & 16'h0FFF));
        stream_clear();
        add_target(random_below(65536), 12, 4, long_gap());
        run_directed($sformatf("table %0d after its rewrite", round));
      end
    endtask

    // Every lane takes the coarse cells c with c mod LANES equal to its number. For each lane a
    // pixel holds a strong cluster at one end of one such cell's window and a weaker one at the
    // other end of another, the first bin (64c - 32) and the last (64c + 31), and nothing else.
    // A lane that misses either end of its window loses c1 or c2 to a cell without photons.
    task test_lane_windows();
      int cells[2];
      int brighter;
      $display("lane windows: both ends of every lane's coarse window");
      chip_reset();
      spi_write(ADDR_PERIOD0 + 7'd1, 16'd7919);
      spi_write(ADDR_PERIOD0 + 7'd2, 16'd6007);
      spi_write(ADDR_PERIOD0 + 7'd3, 16'd5003);
      write_tables(0, 1);
      stream_clear();
      for (int lane = 0; lane < LANES; lane++) begin
        cells[0] = lane + LANES * (1 + random_below(24));
        cells[1] = lane + LANES * (26 + random_below(24));
        brighter = random_below(2);
        add_cluster(64 * cells[brighter] + (lane % 2 == 0 ? -32 : 31), 12, lane == 0 ? 1 : 2, 1'b1);
        add_cluster(64 * cells[1 - brighter] + (lane % 2 == 0 ? 31 : -32), 8, 0, 1'b0);
      end
      run_directed("lane windows");
    endtask

    // ------------------------------------------------------------------
    // COUNTER RUN
    // ------------------------------------------------------------------

    // Pixel numbers wrap, CNT_PIXDROP and CNT_RANGE saturate, IDLE_CYCLES = 0 keeps a pixel open,
    // and a configuration write while busy still gives one record per pixel.
    task test_counters();
      localparam int STARTS       = 65800;
      localparam int EMPTY_PIXELS = 32800;
      logic [15:0] word;
      logic [15:0] data;
      logic [15:0] previous;
      record_t     one_word;
      int          number;
      int          last;
      int          sent;
      int          records;

      write_tables(0, 1);
      spi_write(ADDR_IRQ_MASK, 16'h0007);

      // one-word pixels back to back: four take a bank, then one each time a bank frees
      $display("counters: %0d one-word pixels", STARTS);
      word = 16'hA000 | 16'd4321;
      model.word(0, word);
      model.close();
      one_word = model.records[0];
      quiet = 1'b0;
      for (int i = 0; i < STARTS; i++)
        ts_slot(1'b1, word);
      ts_slot(1'b0, 16'h0000);
      model.restart();
      model.number = STARTS & 16'hFFFF;
      wait_records(STARTS, 1'b1, 200000);
      last = -1;
      foreach (received[i]) begin
        number = received[i].pixel;
        while (number <= last)
          number += 65536;
        if (number >= STARTS)
          fail($sformatf("record %0d of pixel %0d out of order or never started", i, received[i].pixel));
        last = number;
        one_word.pixel = received[i].pixel;
        compare_record(received[i], one_word, $sformatf("one-word pixel %0d", received[i].pixel));
      end
      $display("counters: %0d records, last pixel %0d", received.size(), last);
      if (received.size() < 4 || received[0].pixel != 16'd0 || last < 65536)
        fail("pixel numbers did not wrap");
      expect_read(ADDR_CNT_PIXDROP, 16'hFFFF, "CNT_PIXDROP saturated");
      expect_read(ADDR_CNT_RECORD, 16'(received.size()), "CNT_RECORD");
      expect_read(ADDR_CNT_RANGE, 16'h0000, "CNT_RANGE after one-word pixels");
      expect_irq_status(IRQ_RECORD | IRQ_PIXEL_DROP, "one-word pixels");
      spi_write(ADDR_IRQ_STATUS, 16'h0007);
      if (IRQ !== 1'b0)
        fail("IRQ high after IRQ_STATUS cleared");

      // words outside any pixel until CNT_RANGE saturates, read while it counts
      $display("counters: words outside a pixel");
      sent     = 0;
      previous = 16'h0000;
      fork
        begin
          for (int i = 0; i < 65540; i++) begin
            ts_slot(1'b1, 16'h2000 | 16'(i & 16'h0FFF));
            sent++;
          end
          ts_slot(1'b0, 16'h0000);
        end
        begin
          repeat (12) begin
            repeat (5000)
              @(posedge CLK);
            spi_read(ADDR_CNT_RANGE, data);
            if (data < previous || int'(data) > sent)
              fail($sformatf("CNT_RANGE read %0d after %0d words, earlier %0d", data, sent, previous));
            previous = data;
          end
        end
      join
      repeat (40)
        @(posedge CLK);
      expect_read(ADDR_CNT_RANGE, 16'hFFFF, "CNT_RANGE saturated");
      expect_irq_status(IRQ_WORD_DROP, "words outside a pixel");
      spi_write(ADDR_IRQ_STATUS, 16'h0007);
      if (IRQ !== 1'b0)
        fail("IRQ high after IRQ_STATUS cleared");

      // empty pixels, each a start word that fails the range check, at about the pace of the
      // RES port, until CNT_RECORD passes 32,768
      $display("counters: %0d empty pixels", EMPTY_PIXELS);
      spi_read(ADDR_CNT_RECORD, data);
      records = data;
      clear_results();
      model.records.delete();
      quiet = 1'b0;
      for (int i = 0; i < EMPTY_PIXELS; i++) begin
        ts_idle(32);
        send_word(16'h9FFF);
      end
      finish_pixels("empty pixels");
      quiet   = 1'b1;
      records = records + received.size();
      if (records < 32768 || records > 65535)
        fail($sformatf("%0d records since reset, which leaves bit 15 of CNT_RECORD unchecked", records));
      expect_read(ADDR_CNT_RECORD, 16'(records), "CNT_RECORD past 32,768");
      expect_read(ADDR_CNT_RANGE, 16'hFFFF, "CNT_RANGE held saturated");
      spi_write(ADDR_IRQ_STATUS, 16'h0007);

      // a pixel after the wrap carries the next number
      clear_results();
      model.records.delete();
      send_pixel(9);
      finish_pixels("pixel after the wrap");
      quiet = 1'b1;

      // IDLE_CYCLES = 0: the pixel stays open until the next pixel start
      $display("counters: IDLE_CYCLES 0");
      clear_results();
      model.records.delete();
      spi_write(ADDR_IDLE_CYCLES, 16'h0000);
      send_pixel(5);
      repeat (30000)
        @(posedge CLK);
      spi_read(ADDR_STATUS, data);
      if (data[2] !== 1'b1 || received.size() != 0)
        fail($sformatf("pixel closed with IDLE_CYCLES 0: STATUS %h, %0d records", data, received.size()));
      spi_write(ADDR_IDLE_CYCLES, 16'h0400);
      send_pixel(3);
      finish_pixels("pixels around IDLE_CYCLES 0");

      // configuration written while busy: results may take either value, but every pixel gives
      // exactly one record
      $display("counters: configuration written while busy");
      clear_results();
      model.records.delete();
      stream_clear();
      for (int i = 0; i < 4; i++)
        add_pixel(30, i == 0 ? 1 : 2, 0);
      expect_stream();
      quiet = 1'b0;
      fork
        send_stream(1'b1);
        begin
          repeat (800)
            @(posedge CLK);
          spi_write(ADDR_SEP, 16'd3);
          spi_write(ADDR_PERIOD0 + 7'd1, 16'd5000);
          spi_write(ADDR_BG_THR0, 16'd0);
        end
      join
      wait_records(expected.size(), 1'b0, record_budget(expected.size(), stream_count));
      quiet = 1'b1;
      foreach (received[i])
        if (received[i].pixel != expected[i].pixel)
          fail($sformatf("record %0d of pixel %0d, expected pixel %0d", i, received[i].pixel, expected[i].pixel));
      if (received.size() != expected.size())
        fail($sformatf("%0d records for %0d pixels with configuration written while busy",
                       received.size(), expected.size()));
      expect_idle("after configuration written while busy");
    endtask
  endclass

  lrp_board board;

`ifdef LRP_TIE_PROBE
  // In the project's own simulation only (make check-bank-requesters): a probe inside the weight
  // arbiter confirms that the weight tie case's request meets the loader's read that it aims at,
  // and logs the CLK edges, counted from the case's anchor, of each table load's first read and of
  // the request. Sign-off's bench runs without it.
  int tie_probe_cycle = 0;
  bit tie_probe_done  = 1'b0;

  always @(posedge CLK) begin : tie_probe
    int meets;
    if (board == null || board.tie_start < 0) begin
      tie_probe_cycle = 0;
      tie_probe_done  = 1'b0;
    end else begin
      tie_probe_cycle++;
      if (dut.u_core.u_engine.u_weight_arbiter.loader_grant &&
          dut.u_core.u_engine.u_weight_arbiter.loader_address[3:0] == 4'd0)
        $display("weight tie probe: load of table %0d (flat %b) reads entry 0 at edge %0d",
                 dut.u_core.u_engine.u_weight_arbiter.loader_address[7:4],
                 dut.u_core.u_engine.u_table_loader.shadow_flat, tie_probe_cycle);
      if (!tie_probe_done && dut.u_core.u_engine.u_weight_arbiter.pending) begin
        tie_probe_done = 1'b1;
        meets = dut.u_core.u_engine.u_weight_arbiter.loader_request ?
                int'(dut.u_core.u_engine.u_weight_arbiter.loader_address) : -1;
        $display("weight tie probe: the frame started at edge %0d, its request waits at edge %0d, loader read %0d",
                 board.tie_start, tie_probe_cycle, meets);
        if (meets != (board.tie_lead == 0 ? board.tie_entry : board.tie_entry - 1))
          fail($sformatf("weight tie probe: the request met loader read %0d, not the read of entry %0d%s",
                         meets, board.tie_lead == 0 ? board.tie_entry : board.tie_entry - 1,
                         board.tie_lead == 0 ? "" : " (one cycle ahead of entry's own)"));
      end
    end
  end
`endif

  // ------------------------------------------------------------------
  // MAIN
  // ------------------------------------------------------------------

  initial begin
    $timeformat(-9, 3, " ns", 14);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    if ($value$plusargs("words=%d", max_words))
      derivative = max_words == 1024;
    if (max_words != MAX_WORDS && !derivative)
      fail($sformatf("no design stores %0d words per pixel", max_words));
    if (!$value$plusargs("cases=%s", case_root))
      case_root = derivative ? "tests/cases/words1024" : "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 8.333;
    if (!$value$plusargs("revision=%h", revision))
      revision = derivative ? 16'h0500 : 16'h0100;
    reset_ns     = 4.0 * (clk_period > TS_PERIOD ? clk_period : TS_PERIOD);
    verbose      = $test$plusargs("verbose");
    crosscheck   = $test$plusargs("crosscheck");
    random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    model        = new(clk_period);
    model.revision = revision;
    settings_done = 1'b1;
    $display("test %s, seed %0d, CLK %0.3f ns, REVISION %h", test_name, seed, clk_period, revision);

    board = new;
    #1;
    board.power_up();
    case (test_name)
      "workload":   board.test_workload();
      "short":      board.test_short();
      "basic": begin
        board.run_case("basic");
        board.run_case("offsets");
        board.test_lane_windows();
      end
      "sizes": begin
        board.run_case("sizes");
        board.run_case("alternate");
      end
      "separation": begin
        board.run_case("separation");
        board.run_case("separation_wide");
        board.run_case("separation_one");
      end
      "tables":     board.test_tables();
      "drops":      board.test_drops();
      "registers": begin
        board.test_registers();
        board.test_weight_race();
        board.test_weight_tie();
        board.test_slow_clock();
      end
      "weight_tie": board.test_weight_tie();    // a part of the registers run, alone
      "resets": begin
        board.test_resets();
        board.test_stopped_clocks();
        board.test_capture_reset();
      end
      "capture_reset": board.test_capture_pulses();
      "spi_edge": begin
        board.test_spi_edge();
        board.test_spi_lock_window();
      end
      "counters":   board.test_counters();
      default:      fail($sformatf("no run named %s", test_name));
    endcase
    if (derivative)
      board.derivative_checks(test_name);

    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

  initial begin
    real limit_us;
    wait (settings_done);
    if (!$value$plusargs("watchdog_us=%f", limit_us))
      limit_us = (test_name == "counters" ? 16000.0 : 4000.0) * (derivative ? 2.0 : 1.0);
    #(limit_us * 1000.0);
    fail($sformatf("watchdog after %0.0f us", limit_us));
    $finish;
  end

endmodule
