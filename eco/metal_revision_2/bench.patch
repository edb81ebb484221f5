diff --git a/tb/lrp_chip_tb.sv b/tb/lrp_chip_tb.sv
index bc69e31..7625096 100644
--- a/tb/lrp_chip_tb.sv
+++ b/tb/lrp_chip_tb.sv
@@ -17,6 +17,7 @@ module lrp_chip_tb;
   localparam logic [6:0] ADDR_WT_ADDR     = 7'h30;
   localparam logic [6:0] ADDR_WT_DATA     = 7'h31;
   localparam logic [6:0] ADDR_CNT_RANGE   = 7'h38;
+  localparam logic [6:0] ADDR_CNT_CAP     = 7'h39;
   localparam logic [6:0] ADDR_CNT_PIXDROP = 7'h3A;
   localparam logic [6:0] ADDR_CNT_RECORD  = 7'h3B;
 
@@ -26,6 +27,9 @@ module lrp_chip_tb;
   localparam int IRQ_PIXEL_DROP = 2;
   localparam int IRQ_WORD_DROP  = 4;
 
+  localparam logic [15:0] CTRL_SOFT_RESET     = 16'h0001;
+  localparam logic [15:0] CTRL_CLEAR_COUNTERS = 16'h0002;
+
   // ENGINE CONSTANTS
   localparam int LANES     = 20;
   localparam int FINE_STEP = (128 + LANES - 1) / LANES;
@@ -43,6 +47,7 @@ module lrp_chip_tb;
   localparam real SCLK_HALF  = 20.0;
   localparam real MOSI_DELAY = 3.0;    // after SCLK falling
   localparam real CS_HIGH    = 40.0;   // shortest SPI_CS_N high time between frames
+  localparam real BIT24_TIME = SCLK_HALF + 23.0 * 2.0 * SCLK_HALF;   // from SPI_CS_N falling
 
   typedef struct packed {
     logic [15:0] pixel;
@@ -429,13 +434,18 @@ module lrp_chip_tb;
   always @(posedge CLK)
     clk_count <= clk_count + 1;
 
-  bit ts_run = 1'b1;
+  bit ts_run    = 1'b1;
+  bit ts_locked = 1'b0;   // TS_CLK at half the CLK rate, in a fixed phase to it
 
   initial begin
     wait (settings_done);
     #(2.5 + 0.0037 * real'(seed % 1301));
     forever begin
-      #(TS_PERIOD / 2.0);
+      if (ts_locked) begin
+        #(clk_period / 2.0);
+        #(clk_period / 2.0);
+      end else
+        #(TS_PERIOD / 2.0);
       if (ts_run || TS_CLK)
         TS_CLK = ~TS_CLK;
     end
@@ -607,6 +617,21 @@ module lrp_chip_tb;
     irq_last <= RST_N ? IRQ : 1'b0;
   end
 
+  // IRQ EDGES
+  // Sampled at the next CLK rising edge, before it acts and before clk_count steps, so each holds the
+  // number of the rising edge at which IRQ changed
+  longint irq_rise_cycle = -1;
+  longint irq_fall_cycle = -1;
+  logic   irq_sampled    = 1'b0;
+
+  always @(posedge CLK) begin
+    if (IRQ === 1'b1 && irq_sampled !== 1'b1)
+      irq_rise_cycle = clk_count;
+    if (IRQ === 1'b0 && irq_sampled === 1'b1)
+      irq_fall_cycle = clk_count;
+    irq_sampled = IRQ;
+  end
+
   // ------------------------------------------------------------------
   // SPI MASTER
   // ------------------------------------------------------------------
@@ -620,6 +645,7 @@ module lrp_chip_tb;
   int           spi_bits     = 0;
   real          spi_cs_lag   = SCLK_HALF;
   real          spi_cs_high  = 60.0;
+  real          spi_jitter   = 1.37;      // step of the random delay before SPI_CS_N falls
   int           spi_edge     = 0;         // rising edges of the frame so far
   realtime      spi_edge_time [0:40];
   bit           spi_steady   = 1'b0;      // no start jitter, for a frame timed to a CLK edge
@@ -636,7 +662,7 @@ module lrp_chip_tb;
       spi_edge    = 0;
 
       jitter = random_below(7);
-      #(spi_steady ? 0.0 : real'(jitter) * 1.37);
+      #(spi_steady ? 0.0 : real'(jitter) * spi_jitter);
       SPI_CS_N = 1'b0;
       SPI_MOSI = out[31];
       #(SCLK_HALF);
@@ -2748,6 +2774,7 @@ module lrp_chip_tb;
       int          last;
       int          sent;
       int          records;
+      int          missing;
 
       write_tables(0, 1);
       spi_write(ADDR_IRQ_MASK, 16'h0007);
@@ -2839,6 +2866,11 @@ module lrp_chip_tb;
       expect_read(ADDR_CNT_RANGE, 16'hFFFF, "CNT_RANGE held saturated");
       spi_write(ADDR_IRQ_STATUS, 16'h0007);
 
+      // a clear with CNT_RANGE and CNT_PIXDROP saturated, CNT_CAP at 0 and CNT_RECORD past 32,768
+      $display("counters: clear from saturation");
+      spi_write(ADDR_CTRL, CTRL_CLEAR_COUNTERS);
+      expect_counters(0, 0, 0, 0, "clear from saturation");
+
       // a pixel after the wrap carries the next number
       clear_results();
       model.records.delete();
@@ -2846,6 +2878,22 @@ module lrp_chip_tb;
       finish_pixels("pixel after the wrap");
       quiet = 1'b1;
 
+      // the saturated counters count again from 0: three words outside a pixel, then five one-word
+      // pixels of which the fifth finds no bank
+      send_word(16'h2000 | 16'd1);
+      send_word(16'h2000 | 16'd2);
+      send_word(16'h2000 | 16'd3);
+      ts_idle(4);
+      clear_results();
+      model.records.delete();
+      stream_clear();
+      for (int i = 0; i < 5; i++)
+        add_pixel(1, 0, 0);
+      model.drop_whole[model.number + 4] = 1'b1;
+      expect_stream();
+      run_stream("pixel drop after the clear", 1'b0, 1'b0, 0, 0, 1, missing);
+      expect_counters(3, 0, 1, 5, "counting again after a clear from saturation");
+
       // IDLE_CYCLES = 0: the pixel stays open until the next pixel start
       $display("counters: IDLE_CYCLES 0");
       clear_results();
@@ -2891,6 +2939,438 @@ module lrp_chip_tb;
                        received.size(), expected.size()));
       expect_idle("after configuration written while busy");
     endtask
+
+    // ------------------------------------------------------------------
+    // COUNTER CLEAR
+    // ------------------------------------------------------------------
+
+    // A word that CNT_RANGE counts wherever it falls: its bin is at or above every period length.
+    localparam logic [15:0] RANGE_WORD = 16'h3FFF;
+
+    int clear_latency = 0;    // CLK edges from bit 24 of a timed write to the end of its cycle W
+
+    task expect_counters(input int range, input int cap, input int pixdrop, input int records,
+                         input string what);
+      logic [15:0] data;
+      int          want[4];
+      string       names[4];
+      names = '{"CNT_RANGE", "CNT_CAP", "CNT_PIXDROP", "CNT_RECORD"};
+      want  = '{range, cap, pixdrop, records};
+      for (int i = 0; i < 4; i++) begin
+        spi_read(ADDR_CNT_RANGE + 7'(i), data);
+        if (data !== 16'(want[i]))
+          fail($sformatf("%s: %s read %0d, expected %0d", what, names[i], data, want[i]));
+      end
+    endtask
+
+    // Raw words that the model does not follow
+    task send_raw(input logic [15:0] word, input int count);
+      repeat (count)
+        ts_slot(1'b1, word);
+      ts_slot(1'b0, 16'h0000);
+    endtask
+
+    // Three pixels of `words` words, then a fourth with 512 stored words that IDLE_CYCLES = 0 keeps
+    // open, so that all four banks are held until the first pixel's fine passes end, about
+    // 108 * words CLK cycles later.
+    task fill_banks(input int words);
+      spi_write(ADDR_IDLE_CYCLES, 16'h0000);
+      for (int p = 0; p < 3; p++)
+        for (int i = 0; i < words; i++)
+          ts_slot(1'b1, {i == 0, 2'(i % 4), 13'(100 + 7 * i)});
+      for (int i = 0; i < 512; i++)
+        ts_slot(1'b1, {i == 0, 2'(i % 4), 13'(200 + i)});
+      ts_slot(1'b0, 16'h0000);
+    endtask
+
+    task test_counter_clear();
+      realtime bit24_time;
+      int      missing;
+
+      $display("registers: counter clear");
+      chip_reset();
+
+      // a clear at 0
+      spi_write(ADDR_CTRL, CTRL_CLEAR_COUNTERS);
+      expect_counters(0, 0, 0, 0, "clear with every counter at 0");
+      expect_irq_status(0, "clear with every counter at 0");
+
+      // four records and a pixel dropped for lack of a bank, then three long pixels and an open one
+      // that hold every bank, with 37 words beyond the open pixel's 512th and 6 out of range
+      configure();
+      spi_write(ADDR_IDLE_CYCLES, 16'd32);
+      stream_clear();
+      for (int i = 0; i < 5; i++)
+        add_pixel(1, 0, 0);
+      model.drop_whole[model.number + 4] = 1'b1;
+      expect_stream();
+      run_stream("pixels before the clear", 1'b0, 1'b0, 0, 0, 1, missing);
+      fill_banks(64);
+      send_raw(16'h2000 | 16'd900, 37);
+      send_raw(RANGE_WORD, 6);
+      repeat (20)
+        @(posedge CLK);
+      expect_counters(6, 37, 1, 4, "before the clear");
+      expect_irq_status(IRQ_RECORD | IRQ_PIXEL_DROP | IRQ_WORD_DROP, "before the clear");
+
+      // The next frame's bit 8 comes at least 20 + 40 + 20 + 7 * 40 = 360 ns after the write's bit 24
+      // here, and the clear ends within 12 CLK cycles of bit 24 (100 ns at 120 MHz), so the read
+      // sees the cleared counter with about 260 ns to spare. A slower SCLK only adds to that.
+      spi_cs_lag  = 0.0;
+      spi_cs_high = CS_HIGH;
+      spi_write(ADDR_CTRL, CTRL_CLEAR_COUNTERS);
+      expect_read(ADDR_CNT_CAP, 16'h0000, "CNT_CAP read in the frame right after the clear");
+      spi_cs_lag  = SCLK_HALF;
+      spi_cs_high = 60.0;
+      expect_counters(0, 0, 0, 0, "after the clear");
+      expect_irq_status(IRQ_RECORD | IRQ_PIXEL_DROP | IRQ_WORD_DROP, "after the clear");
+      expect_read(ADDR_IRQ_MASK, 16'(model.mask), "IRQ_MASK after the clear");
+      expect_read(ADDR_PERIOD0 + 7'd1, 16'(model.period[1]), "PERIOD1 after the clear");
+      expect_read(ADDR_SEP, 16'(model.sep), "SEP after the clear");
+      expect_read(ADDR_CTRL, 16'h0000, "CTRL after the clear");
+
+      // counting again from 0: a word beyond the cap and one out of range in the open pixel, then a
+      // pixel start that finds no bank
+      ts_slot(1'b1, 16'h0000 | 16'd901);
+      ts_slot(1'b1, RANGE_WORD);
+      ts_slot(1'b1, 16'h8000 | 16'd902);
+      ts_slot(1'b0, 16'h0000);
+      repeat (20)
+        @(posedge CLK);
+      expect_counters(1, 1, 1, 0, "counting again after the clear");
+
+      // CTRL = 0x0003 gives the soft reset and the clear in one cycle. A word outside any pixel, sent
+      // 16 CLK cycles after bit 24, is counted about 26 cycles after bit 24, after the clear and well
+      // before the next frame's bit 8.
+      spi_cs_lag  = 0.0;
+      spi_cs_high = CS_HIGH;
+      fork
+        begin
+          spi_write(ADDR_CTRL, CTRL_SOFT_RESET | CTRL_CLEAR_COUNTERS);
+          expect_read(ADDR_CNT_RANGE, 16'd1, "CNT_RANGE read in the frame right after CTRL 0x0003");
+        end
+        begin
+          wait_edge(24);
+          bit24_time = $realtime;
+          while ($realtime < bit24_time + 16.0 * clk_period - TS_PERIOD)
+            @(posedge TS_CLK);
+          send_raw(RANGE_WORD, 1);
+        end
+      join
+      spi_cs_lag  = SCLK_HALF;
+      spi_cs_high = 60.0;
+      expect_counters(1, 0, 0, 0, "after CTRL 0x0003");
+      expect_irq_status(IRQ_RECORD | IRQ_PIXEL_DROP | IRQ_WORD_DROP, "after CTRL 0x0003");
+      check_registers("after CTRL 0x0003", 1'b0);
+
+      // the pixels in flight give no record, and the next pixel is pixel 0
+      spi_write(ADDR_IDLE_CYCLES, 16'd32);
+      clear_results();
+      model.restart();
+      send_pixel(4);
+      finish_pixels("first pixel after CTRL 0x0003");
+      if (received.size() != 1)
+        fail($sformatf("%0d records after CTRL 0x0003 and one pixel", received.size()));
+      expect_counters(1, 0, 0, 1, "first pixel after CTRL 0x0003");
+      spi_write(ADDR_IRQ_STATUS, 16'h0007);
+      spi_write(ADDR_IRQ_MASK, 16'h0000);
+    endtask
+
+    // A clear in the first frame that the SPI port takes after RST_N rises, 8 CLK cycles on, behind
+    // a word sent on the fifth TS_CLK edge, and a clear in the frame right after a soft reset.
+    task test_clear_after_resets();
+      int counts[4];
+
+      $display("resets: counter clear in the first frame after RST_N");
+      assert_reset();
+      #(reset_ns);
+      fork
+        begin
+          RST_N = 1'b1;
+          clear_results();
+        end
+        begin
+          repeat (3)
+            @(posedge TS_CLK);
+          send_word(16'h2000 | 16'd7);
+          ts_slot(1'b0, 16'h0000);
+        end
+        begin
+          repeat (8)
+            @(posedge CLK);
+          spi_write(ADDR_CTRL, CTRL_CLEAR_COUNTERS);
+        end
+      join
+      expect_counters(0, 0, 0, 0, "clear in the first frame after RST_N");
+      send_word(16'h2000 | 16'd8);
+      ts_idle(4);
+      repeat (20)
+        @(posedge CLK);
+      expect_counters(1, 0, 0, 0, "word after a clear in the first frame after RST_N");
+
+      $display("resets: counter clear in the first frame after a soft reset");
+      spi_write(ADDR_IDLE_CYCLES, 16'd32);
+      send_pixel(3);
+      finish_pixels("pixel before a soft reset and a clear");
+      read_counters(counts);
+      if (counts[0] != 1 || counts[3] != 1)
+        fail($sformatf("CNT_RANGE %0d and CNT_RECORD %0d before a soft reset and a clear, 1 and 1 expected",
+                       counts[0], counts[3]));
+      spi_cs_high = CS_HIGH;
+      spi_write(ADDR_CTRL, CTRL_SOFT_RESET);
+      spi_write(ADDR_CTRL, CTRL_CLEAR_COUNTERS);
+      spi_cs_high = 60.0;
+      expect_counters(0, 0, 0, 0, "clear in the frame right after a soft reset");
+    endtask
+
+    // A frame in a test mode: the SPI logic runs on CLK and SPI_CS_N resets nothing, so after RST_N
+    // the frame's bits are taken at the CLK rising edges that follow, one bit per edge. SPI_CS_N stays
+    // high, which lets the lock clear. The write lands about 28 edges after RST_N rises. With `words` set,
+    // words outside a pixel go at edges 3 and 40.
+    task capture_write(input logic [6:0] address, input logic [15:0] data, input bit words);
+      logic [23:0] out;
+      real         functional_period;
+
+      monitor_on = 1'b0;
+      @(posedge CLK);
+      TEST_MODE         = 1'b1;
+      functional_period = clk_period;
+      clk_period        = 40.0;
+      repeat (4)
+        @(posedge CLK);
+      out = {1'b0, address, data};
+      stop_clocks();
+      #(10.0);
+      SPI_MOSI = out[23];
+      model.reset_registers();
+      pulse_request = 1'b1;
+      wait (!pulse_request);
+      #(20.0);
+      clk_run = 1'b1;
+      ts_run  = 1'b1;
+      for (int e = 1; e <= 48; e++) begin
+        @(posedge CLK);
+        #(TS_LAUNCH);
+        SPI_MOSI = e < 24 ? out[23 - e] : 1'b0;
+        TS_VLD   = words && (e == 2 || e == 39);
+        TS_D     = 16'h2000 | 16'(e);
+      end
+      TS_VLD = 1'b0;
+
+      @(posedge CLK);
+      TEST_MODE  = 1'b0;
+      clk_period = functional_period;
+      repeat (20)
+        @(posedge CLK);
+      res_edges  = 0;
+      clear_results();
+      monitor_on = 1'b1;
+    endtask
+
+    // TEST_MODE holds the clear off. A capture-mode frame to IRQ_MASK shows that such frames are
+    // taken, then one to CTRL with CLEAR_COUNTERS must leave both words counted. Shift is left to the
+    // layout's scan simulation: the RTL has no chains, and SCAN_EN at 1 only opens its clock gates, so
+    // the counters would count every CLK edge.
+    task test_capture_clear();
+      $display("capture_reset: CTRL bit 1 written in capture mode");
+      chip_reset();
+      capture_write(ADDR_IRQ_MASK, 16'(IRQ_WORD_DROP), 1'b0);
+      model.write(ADDR_IRQ_MASK, 16'(IRQ_WORD_DROP));
+      expect_read(ADDR_IRQ_MASK, 16'(IRQ_WORD_DROP), "IRQ_MASK written in capture mode");
+      capture_write(ADDR_CTRL, CTRL_CLEAR_COUNTERS, 1'b1);
+      expect_counters(2, 0, 0, 0, "CTRL bit 1 written in capture mode between two words");
+      expect_irq_status(IRQ_WORD_DROP, "CTRL bit 1 written in capture mode between two words");
+      spi_write(ADDR_IRQ_STATUS, 16'h0007);
+    endtask
+
+    // A write whose bit 24 comes half a CLK period after an edge, so that every write made this way
+    // is taken the same number of cycles after its bit 24.
+    task timed_write(input logic [6:0] address, input logic [15:0] data, output longint bit24);
+      real start;
+      start = 0.5 * clk_period - (BIT24_TIME - clk_period * $floor(BIT24_TIME / clk_period));
+      if (start < 0.0)
+        start += clk_period;
+      @(posedge CLK);
+      #(start);
+      spi_jitter = 0.0;
+      fork
+        spi_write(address, data);
+        begin
+          wait_edge(24);
+          bit24 = clk_count;
+        end
+      join
+      spi_jitter = 1.37;
+    endtask
+
+    // A write of 1 to the IRQ_STATUS bits that IRQ_MASK enables, which takes IRQ low one cycle after
+    // the write's cycle W. Returns W's last edge counted from bit 24.
+    task timed_irq_clear(output int latency);
+      longint bit24;
+      longint last_fall;
+      last_fall = irq_fall_cycle;
+      timed_write(ADDR_IRQ_STATUS, 16'(model.mask), bit24);
+      repeat (IRQ_SETTLE)
+        @(posedge CLK);
+      latency = irq_fall_cycle > last_fall ? int'(irq_fall_cycle - 1 - bit24) : -1;
+    endtask
+
+    // The event behind one counter: a word out of range, a word beyond the cap of the open pixel, a
+    // pixel start with no bank free, or a one-word pixel that the idle time-out closes.
+    task clear_event(input int counter);
+      case (counter)
+        0:       send_raw(RANGE_WORD, 1);
+        1:       send_raw(16'h0000 | 16'd600, 1);
+        default: send_raw(16'h8000 | 16'd600, 1);
+      endcase
+    endtask
+
+    // One event against one clear. The clearing write starts `lag` CLK cycles before the event's word,
+    // or after it where `lag` is negative. The event's edge is read from IRQ, which rises one cycle
+    // after the IRQ_STATUS bit, and `offset` gives it from the last edge of the write's cycle W. The
+    // counter is read, and the bit is cleared again by a timed write, which must be taken the same
+    // number of cycles after its bit 24 as the first. TS_CLK runs locked to CLK at half its rate, so
+    // a word that goes one TS_CLK cycle later lands two CLK cycles later, and odd lags move the write.
+    task clear_trial(input int counter, input int lag, input string name, output int offset,
+                     output int value);
+      longint      start;
+      longint      bit24;
+      logic [15:0] data;
+      int          latency;
+      int          word_cycles;
+      @(posedge TS_CLK);
+      @(posedge CLK);
+      start = clk_count;
+      if (lag >= 0) begin
+        word_cycles = (lag + 1) / 2;
+        fork
+          begin
+            repeat (2 * word_cycles - lag)
+              @(posedge CLK);
+            timed_write(ADDR_CTRL, CTRL_CLEAR_COUNTERS, bit24);
+          end
+          begin
+            repeat (word_cycles)
+              @(posedge TS_CLK);
+            clear_event(counter);
+          end
+        join
+      end else begin
+        clear_event(counter);
+        repeat (-lag)
+          @(posedge CLK);
+        timed_write(ADDR_CTRL, CTRL_CLEAR_COUNTERS, bit24);
+      end
+      while (irq_rise_cycle <= start && clk_count - start < 5000)
+        @(posedge CLK);
+      if (irq_rise_cycle <= start) begin
+        fail($sformatf("clear timing: no IRQ for the event of %s", name));
+        offset = 0;
+        value  = -1;
+        return;
+      end
+      offset = int'(irq_rise_cycle - 1 - bit24) - clear_latency;
+      spi_read(ADDR_CNT_RANGE + 7'(counter), data);
+      value = data;
+      timed_irq_clear(latency);
+      if (latency != clear_latency)
+        fail($sformatf("clear timing: a timed write taken %0d edges after bit 24, the first %0d", latency,
+                       clear_latency));
+    endtask
+
+    // An increment at the last edge of W or of W + 1 is lost, and from the last edge of W + 2 on it is
+    // kept. CNT_RECORD counts in the cycle RECORD is set, so its event must be lost at offsets up to
+    // 1 and kept from 2. The other counters may count one cycle either side of their bit, so theirs
+    // must be lost up to 0 and kept from 3. Either way the outcome may change only once.
+    //
+    // The write's cycle W is not seen at the pins. The bench finds it from a write to IRQ_STATUS made
+    // at the same phase of CLK, whose IRQ falls one cycle after W: one request path serves every
+    // address, so both writes are taken the same number of cycles after bit 24. The event is aimed
+    // at offsets -1 to 3 in turn, one CLK cycle apart, from a lead that the first trial corrects.
+    task clear_sweep(input int counter, input int lead);
+      string names[4];
+      int    outcome[int];
+      int    lag;
+      int    offset;
+      int    value;
+      int    last_lost;
+      int    first_kept;
+      int    trials;
+      names = '{"CNT_RANGE", "CNT_CAP", "CNT_PIXDROP", "CNT_RECORD"};
+      trials = 0;
+      for (int target = -1; target <= 3; target++)
+        for (int attempt = 0; attempt < 3 && !outcome.exists(target); attempt++) begin
+          lag = target + lead;
+          clear_trial(counter, lag, names[counter], offset, value);
+          trials++;
+          note($sformatf("clear timing: %s event at offset %0d with lag %0d read %0d", names[counter], offset,
+                         lag, value));
+          if (value < 0)
+            return;
+          lead = lag - offset;
+          if (value > 1)
+            fail($sformatf("clear timing: %s read %0d after one event and a clear", names[counter], value));
+          else if (outcome.exists(offset) && outcome[offset] != value)
+            fail($sformatf("clear timing: %s both kept and lost an event at offset %0d", names[counter], offset));
+          outcome[offset] = value;
+        end
+
+      last_lost  = -1000000;
+      first_kept = 1000000;
+      foreach (outcome[o])
+        if (outcome[o] == 0 && o > last_lost)
+          last_lost = o;
+        else if (outcome[o] == 1 && o < first_kept)
+          first_kept = o;
+      for (int target = -1; target <= 3; target++)
+        if (!outcome.exists(target))
+          fail($sformatf("clear timing: no event of %s reached offset %0d", names[counter], target));
+      if (last_lost > first_kept)
+        fail($sformatf("clear timing: %s kept an event at offset %0d and lost one at %0d", names[counter],
+                       first_kept, last_lost));
+      else if (counter == 3 ? last_lost != 1 || first_kept != 2 : last_lost < 0 || first_kept > 3)
+        fail($sformatf("clear timing: %s lost events up to offset %0d and kept them from %0d", names[counter],
+                       last_lost, first_kept));
+      $display("drops: clear timing of %s: lost up to offset %0d, kept from %0d, %0d trials", names[counter],
+               last_lost, first_kept, trials);
+    endtask
+
+    // Each counter's event swept across a clear, one CLK cycle at a time.
+    task test_clear_timing();
+      int lead;
+
+      $display("drops: counter clear against events");
+      chip_reset();
+      spi_write(ADDR_IDLE_CYCLES, 16'd16);
+      ts_locked = 1'b1;
+
+      // the write's cycle, from IRQ falling after a timed write to IRQ_STATUS
+      spi_write(ADDR_IRQ_MASK, 16'(IRQ_WORD_DROP));
+      send_raw(RANGE_WORD, 1);
+      repeat (IRQ_SETTLE)
+        @(posedge CLK);
+      timed_irq_clear(clear_latency);
+      if (clear_latency < 1 || clear_latency > 11)
+        fail($sformatf("clear timing: a write taken %0d CLK edges after its bit 24, at most 11 allowed", clear_latency));
+      $display("drops: timed writes are taken %0d CLK edges after bit 24", clear_latency);
+
+      // A word's IRQ_STATUS bit is set about 10 CLK cycles after it is sent, and a one-word pixel's
+      // RECORD about 2,150 cycles after its start. The sweep corrects both guesses.
+      lead = int'(BIT24_TIME / clk_period) + clear_latency;
+      clear_sweep(0, lead - 10);
+      spi_write(ADDR_IRQ_MASK, 16'(IRQ_RECORD));
+      clear_sweep(3, lead - 2150);
+
+      fill_banks(128);
+      spi_write(ADDR_IRQ_MASK, 16'(IRQ_WORD_DROP));
+      clear_sweep(1, lead - 10);
+      spi_write(ADDR_IRQ_MASK, 16'(IRQ_PIXEL_DROP));
+      clear_sweep(2, lead - 10);
+      ts_locked = 1'b0;
+      spi_write(ADDR_CTRL, CTRL_SOFT_RESET);
+      spi_write(ADDR_IRQ_STATUS, 16'h0007);
+      spi_write(ADDR_IRQ_MASK, 16'h0000);
+    endtask
   endclass
 
   lrp_board board;
@@ -2980,20 +3460,28 @@ module lrp_chip_tb;
         board.run_case("separation_one");
       end
       "tables":     board.test_tables();
-      "drops":      board.test_drops();
+      "drops": begin
+        board.test_drops();
+        board.test_clear_timing();
+      end
       "registers": begin
         board.test_registers();
         board.test_weight_race();
         board.test_weight_tie();
         board.test_slow_clock();
+        board.test_counter_clear();
       end
       "weight_tie": board.test_weight_tie();    // a part of the registers run, alone
       "resets": begin
         board.test_resets();
         board.test_stopped_clocks();
         board.test_capture_reset();
+        board.test_clear_after_resets();
+      end
+      "capture_reset": begin
+        board.test_capture_pulses();
+        board.test_capture_clear();
       end
-      "capture_reset": board.test_capture_pulses();
       "spi_edge": begin
         board.test_spi_edge();
         board.test_spi_lock_window();
