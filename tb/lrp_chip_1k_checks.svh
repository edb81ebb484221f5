    // ------------------------------------------------------------------
    // DERIVATIVE RUNS
    // ------------------------------------------------------------------

    // Checks that the 1,024-word derivative adds to each run, after the run's own
    task derivative_checks(input string name);
      expect_read(ADDR_REVISION, revision, $sformatf("REVISION at the end of the %s run", name));
      case (name)
        "workload": test_workload_1024();
        "sizes": begin
          run_case("cap");
          run_case("full_weight");
        end
        "tables":        run_case("background");
        "drops": begin
          test_cap_1024();
          test_clear_edges();
        end
        "registers": begin
          test_clear();
          test_clear_in_traffic();
          test_clear_read_in_flight();
        end
        "resets":        test_clear_resets();
        "capture_reset": begin
          test_clear_capture();
          test_scan_shift();
        end
        "counters":      test_clear_saturated();
        default: ;
      endcase
    endtask

    // ------------------------------------------------------------------
    // WORDS PER PIXEL
    // ------------------------------------------------------------------

    task test_workload_1024();
      int figure;
      run_generated("workload_1024", figure);
      $display("FIGURE pixel_cycles_1024 %0d", figure);
      if (figure <= 0)
        fail("no steady-state figure from the 1,024-word workload");
      check_throughput(figure);
    endtask

    // A pixel of exactly 1,024 words, then one of 1,026 in range with an out-of-range word after the
    // cap: words 1,025 and 1,026 are dropped and counted in CNT_CAP, the other in CNT_RANGE.
    task test_cap_1024();
      int baseline[4];
      int missing;
      $display("drops: the cap at %0d words", max_words);
      chip_reset();
      write_tables(0, 1);
      read_counters(baseline);
      stream_clear();
      add_pixel(max_words, 1, 0);
      add_pixel(max_words + 2, 0, 0);
      stream_add(0, 16'h1FFF);
      expect_stream();
      if (model.count_cap != 2 || model.count_range != 1)
        fail($sformatf("cap stream: bench model counts %0d %0d", model.count_range, model.count_cap));
      run_stream("cap", 1'b0, 1'b1, 1, 2, 0, missing);
      if (received.size() == 2) begin
        if (received[0].flags !== 16'(max_words))
          fail($sformatf("flags %h for a pixel of exactly %0d words", received[0].flags, max_words));
        if (received[1].flags[15] !== 1'b1 || received[1].flags[10:0] !== 11'(max_words))
          fail($sformatf("flags %h for a pixel with words beyond the cap", received[1].flags));
      end
    endtask

    // ------------------------------------------------------------------
    // COUNTER CLEAR
    // ------------------------------------------------------------------

    // A word that CNT_RANGE counts wherever it falls: its bin is at or above every period length.
    localparam logic [15:0] OUT_OF_RANGE  = 16'h3FFF;
    localparam logic [15:0] CTRL_CLEAR    = 16'h0002;
    localparam real         ALIGNED_LEAD  = 20.0;   // SPI_CS_N falling to the first SCLK edge

    int write_latency = 0;   // CLK edges from bit 24 of an aligned write to the end of its cycle W

    task expect_counts(input int range, input int cap, input int pixdrop, input int records,
                       input string what);
      logic [15:0] data;
      int          want[4];
      string       names[4];
      names = '{"CNT_RANGE", "CNT_CAP", "CNT_PIXDROP", "CNT_RECORD"};
      want  = '{range, cap, pixdrop, records};
      for (int i = 0; i < 4; i++) begin
        spi_read(ADDR_CNT_RANGE + 7'(i), data);
        if (data !== 16'(want[i]))
          fail($sformatf("%s: %s read %0d, expected %0d", what, names[i], data, want[i]));
      end
    endtask

    // Words that the model does not follow
    task raw_words(input logic [15:0] word, input int count);
      repeat (count)
        ts_slot(1'b1, word);
      ts_slot(1'b0, 16'h0000);
    endtask

    // Three pixels of `words` words, then a full one that IDLE_CYCLES = 0 keeps open, so that every
    // bank is held until the first pixel's fine passes end, about 108 * words CLK cycles later.
    task hold_banks(input int words);
      spi_write(ADDR_IDLE_CYCLES, 16'h0000);
      for (int p = 0; p < 3; p++)
        for (int i = 0; i < words; i++)
          ts_slot(1'b1, {i == 0, 2'(i % 4), 13'(100 + 7 * i)});
      for (int i = 0; i < max_words; i++)
        ts_slot(1'b1, {i == 0, 2'(i % 4), 13'(200 + i)});
      ts_slot(1'b0, 16'h0000);
    endtask

    // A write whose bit 24 comes half a CLK period after a CLK edge, driven without the master's
    // random start, so that every write made this way is taken the same number of cycles after it.
    task aligned_write(input logic [6:0] address, input logic [15:0] data, output longint bit24);
      real         start;
      real         to_bit24;
      logic [15:0] unused;
      to_bit24 = ALIGNED_LEAD + 46.0 * SCLK_HALF;
      start    = 0.5 * clk_period - (to_bit24 - clk_period * $floor(to_bit24 / clk_period));
      if (start < 0.0)
        start += clk_period;
      @(posedge CLK);
      #(start);
      fork
        window_frame({1'b0, address}, data, ALIGNED_LEAD, unused);
        begin
          #(to_bit24);
          bit24 = clk_count;
        end
      join
      model.write(address, data);
    endtask

    // A write of 1 to the IRQ_STATUS bits that IRQ_MASK enables takes IRQ low one cycle after the
    // write's cycle W. Returns W's last edge counted from bit 24.
    task aligned_irq_clear(output int latency);
      longint bit24;
      longint last_fall;
      last_fall = irq_fell_at;
      aligned_write(ADDR_IRQ_STATUS, 16'(model.mask), bit24);
      repeat (IRQ_SETTLE)
        @(posedge CLK);
      latency = irq_fell_at > last_fall ? int'(irq_fell_at - 1 - bit24) : -1;
    endtask

    // The event behind one counter: a word out of range, a word beyond the cap of the open pixel, a
    // pixel start with no bank free, or a one-word pixel that the idle time-out closes.
    task counter_event(input int counter);
      case (counter)
        0:       raw_words(OUT_OF_RANGE, 1);
        1:       raw_words(16'h0000 | 16'd600, 1);
        default: raw_words(16'h8000 | 16'd600, 1);
      endcase
    endtask

    // One event against one clear. The clearing write starts `lag` CLK cycles before the event's word,
    // or after it where `lag` is negative. The event's edge comes from IRQ, which rises one cycle after
    // the IRQ_STATUS bit, and `offset` gives it from the last edge of the write's cycle W. The bit is
    // then cleared by an aligned write, which must be taken as many cycles after its bit 24 as the
    // first. CLK runs at the TS_CLK rate, so every word crosses in the same number of cycles.
    task edge_trial(input int counter, input int lag, input string name, output int offset,
                    output int value);
      longint      start;
      longint      bit24;
      logic [15:0] data;
      int          latency;
      @(posedge TS_CLK);
      @(posedge CLK);
      start = clk_count;
      fork
        begin
          repeat (lag < 0 ? -lag : 0)
            @(posedge CLK);
          aligned_write(ADDR_CTRL, CTRL_CLEAR, bit24);
        end
        begin
          repeat (lag > 0 ? lag : 0)
            @(posedge TS_CLK);
          counter_event(counter);
        end
      join
      while (irq_rose_at <= start && clk_count - start < 5000)
        @(posedge CLK);
      if (irq_rose_at <= start) begin
        fail($sformatf("clear edges: no IRQ for the event of %s", name));
        offset = 0;
        value  = -1;
        return;
      end
      offset = int'(irq_rose_at - 1 - bit24) - write_latency;
      spi_read(ADDR_CNT_RANGE + 7'(counter), data);
      value = data;
      aligned_irq_clear(latency);
      if (latency != write_latency)
        fail($sformatf("clear edges: an aligned write taken %0d edges after bit 24, the first %0d", latency,
                       write_latency));
    endtask

    // The clear cycle is W + 1. CNT_RECORD counts on the edge that sets RECORD, so an event at
    // offset 0 or 1 (the edges that begin and end the clear cycle) must be lost and one at 2 kept.
    // The drop counters count within one cycle of their bit, so their events must be lost up to
    // offset 0 and kept from 3. Either way the outcome may change only once.
    //
    // W is not seen at the pins. It is found from an aligned write to IRQ_STATUS, whose IRQ falls
    // one cycle after W: one request path serves every address, so both writes are taken the same
    // number of cycles after bit 24. The event is aimed at offsets -1 to 3 in turn, from a lead that
    // each trial corrects.
    task edge_sweep(input int counter, input int lead);
      string names[4];
      int    outcome[int];
      int    lag;
      int    offset;
      int    value;
      int    last_lost;
      int    first_kept;
      int    trials;
      names  = '{"CNT_RANGE", "CNT_CAP", "CNT_PIXDROP", "CNT_RECORD"};
      trials = 0;
      for (int target = -1; target <= 3; target++)
        for (int attempt = 0; attempt < 3 && !outcome.exists(target); attempt++) begin
          lag = target + lead;
          edge_trial(counter, lag, names[counter], offset, value);
          trials++;
          note($sformatf("clear edges: %s event at offset %0d with lag %0d read %0d", names[counter], offset,
                         lag, value));
          if (value < 0)
            return;
          lead = lag - offset;
          if (value > 1)
            fail($sformatf("clear edges: %s read %0d after one event and a clear", names[counter], value));
          else if (outcome.exists(offset) && outcome[offset] != value)
            fail($sformatf("clear edges: %s both kept and lost an event at offset %0d", names[counter], offset));
          outcome[offset] = value;
        end

      last_lost  = -1000000;
      first_kept = 1000000;
      foreach (outcome[o])
        if (outcome[o] == 0 && o > last_lost)
          last_lost = o;
        else if (outcome[o] == 1 && o < first_kept)
          first_kept = o;
      for (int target = -1; target <= 3; target++)
        if (!outcome.exists(target))
          fail($sformatf("clear edges: no event of %s reached offset %0d", names[counter], target));
      if (last_lost > first_kept)
        fail($sformatf("clear edges: %s kept an event at offset %0d and lost one at %0d", names[counter],
                       first_kept, last_lost));
      else if (counter == 3 ? last_lost != 1 || first_kept != 2 : last_lost < 0 || first_kept > 3)
        fail($sformatf("clear edges: %s lost events up to offset %0d and kept them from %0d", names[counter],
                       last_lost, first_kept));
      $display("drops: clear edges of %s: lost up to offset %0d, kept from %0d, %0d trials", names[counter],
               last_lost, first_kept, trials);
    endtask

    // CLK changes period at a rising edge, with no word in flight.
    task set_clk_period(input real period);
      @(posedge CLK);
      clk_period = period;
      res_edges  = 0;
      repeat (4)
        @(posedge CLK);
    endtask

    // Each counter's event swept across a clear, one CLK cycle at a time. CLK runs at 100 MHz, the
    // TS_CLK rate, during the sweeps, which keeps the two clocks in one phase. The banks are filled at
    // 120 MHz, since the CLK side of the timestamp FIFO only keeps up with a faster CLK.
    task test_clear_edges();
      int  lead;
      real functional_period;

      $display("drops: counter clear against events");
      chip_reset();
      spi_write(ADDR_IDLE_CYCLES, 16'd16);
      functional_period = clk_period;
      set_clk_period(TS_PERIOD);

      // the write's cycle, from IRQ falling after an aligned write to IRQ_STATUS
      spi_write(ADDR_IRQ_MASK, 16'(IRQ_WORD_DROP));
      raw_words(OUT_OF_RANGE, 1);
      repeat (IRQ_SETTLE)
        @(posedge CLK);
      aligned_irq_clear(write_latency);
      if (write_latency < 1 || write_latency > 11)
        fail($sformatf("clear edges: a write taken %0d CLK edges after its bit 24, at most 11 allowed",
                       write_latency));
      $display("drops: aligned writes are taken %0d CLK edges after bit 24", write_latency);

      // A word's IRQ_STATUS bit is set about 10 CLK cycles after it is sent, and a one-word pixel's
      // RECORD about 2,150 cycles after its start. The sweep corrects both guesses.
      lead = int'((ALIGNED_LEAD + 46.0 * SCLK_HALF) / clk_period) + write_latency;
      edge_sweep(0, lead - 10);
      spi_write(ADDR_IRQ_MASK, 16'(IRQ_RECORD));
      edge_sweep(3, lead - 2150);

      set_clk_period(functional_period);
      hold_banks(128);
      set_clk_period(TS_PERIOD);
      spi_write(ADDR_IRQ_MASK, 16'(IRQ_WORD_DROP));
      edge_sweep(1, lead - 10);
      spi_write(ADDR_IRQ_MASK, 16'(IRQ_PIXEL_DROP));
      edge_sweep(2, lead - 10);
      set_clk_period(functional_period);
      spi_write(ADDR_CTRL, 16'h0001);
      spi_write(ADDR_IRQ_STATUS, 16'h0007);
      spi_write(ADDR_IRQ_MASK, 16'h0000);
    endtask

    task test_clear();
      logic [15:0] data;
      realtime     bit24_time;
      int          missing;

      $display("registers: counter clear");
      chip_reset();
      expect_read(ADDR_CTRL, 16'h0000, "CTRL after reset");

      // a clear at 0
      spi_write(ADDR_CTRL, CTRL_CLEAR);
      expect_counts(0, 0, 0, 0, "clear with every counter at 0");
      expect_irq_status(0, "clear with every counter at 0");

      // four records and a pixel dropped for lack of a bank, then three long pixels and a full open
      // one that hold every bank, with 37 words beyond the cap and 6 out of range
      configure();
      spi_write(ADDR_IDLE_CYCLES, 16'd32);
      stream_clear();
      for (int i = 0; i < 5; i++)
        add_pixel(1, 0, 0);
      model.drop_whole[model.number + 4] = 1'b1;
      expect_stream();
      run_stream("pixels before the clear", 1'b0, 1'b0, 0, 0, 1, missing);
      hold_banks(128);
      raw_words(16'h2000 | 16'd900, 37);
      raw_words(OUT_OF_RANGE, 6);
      repeat (20)
        @(posedge CLK);
      expect_counts(6, 37, 1, 4, "before the clear");
      expect_irq_status(IRQ_RECORD | IRQ_PIXEL_DROP | IRQ_WORD_DROP, "before the clear");

      // The next frame's bit 8 comes 360 ns or more after the write's bit 24, and the clear cycle ends
      // within 12 CLK cycles of it, so the read sees the cleared counter.
      spi_cs_lag  = 0.0;
      spi_cs_high = CS_HIGH;
      spi_write(ADDR_CTRL, CTRL_CLEAR);
      expect_read(ADDR_CNT_RANGE + 7'd1, 16'h0000, "CNT_CAP read in the frame right after the clear");
      spi_cs_lag  = SCLK_HALF;
      spi_cs_high = 60.0;
      expect_counts(0, 0, 0, 0, "after the clear");
      expect_irq_status(IRQ_RECORD | IRQ_PIXEL_DROP | IRQ_WORD_DROP, "after the clear");
      expect_read(ADDR_CTRL, 16'h0000, "CTRL after the clear");

      // counting again from 0: a word beyond the cap and one out of range in the open pixel, then a
      // pixel start that finds no bank
      ts_slot(1'b1, 16'h0000 | 16'd901);
      ts_slot(1'b1, OUT_OF_RANGE);
      ts_slot(1'b1, 16'h8000 | 16'd902);
      ts_slot(1'b0, 16'h0000);
      repeat (20)
        @(posedge CLK);
      expect_counts(1, 1, 1, 0, "counting again after the clear");
      expect_read(ADDR_STATUS, 16'h0005, "STATUS after the clear, a pixel open");
      check_registers("after the clear", 1'b0);

      // CTRL = 0x0003: the soft reset and the clear in one cycle. A word outside any pixel, sent 16
      // CLK cycles after bit 24, is counted about 26 cycles after bit 24, after the clear and before
      // the next frame's bit 8.
      spi_cs_lag  = 0.0;
      spi_cs_high = CS_HIGH;
      fork
        begin
          spi_write(ADDR_CTRL, 16'h0001 | CTRL_CLEAR);
          expect_read(ADDR_CNT_RANGE, 16'd1, "CNT_RANGE read in the frame right after CTRL 0x0003");
        end
        begin
          wait_edge(24);
          bit24_time = $realtime;
          while ($realtime < bit24_time + 16.0 * clk_period - TS_PERIOD)
            @(posedge TS_CLK);
          raw_words(OUT_OF_RANGE, 1);
        end
      join
      spi_cs_lag  = SCLK_HALF;
      spi_cs_high = 60.0;
      expect_counts(1, 0, 0, 0, "after CTRL 0x0003");
      expect_irq_status(IRQ_RECORD | IRQ_PIXEL_DROP | IRQ_WORD_DROP, "after CTRL 0x0003");
      check_registers("after CTRL 0x0003", 1'b0);

      // the pixels in flight give no record, and the next pixel is pixel 0
      spi_write(ADDR_IDLE_CYCLES, 16'd32);
      clear_results();
      model.restart();
      send_pixel(4);
      finish_pixels("first pixel after CTRL 0x0003");
      if (received.size() != 1)
        fail($sformatf("%0d records after CTRL 0x0003 and one pixel", received.size()));
      expect_counts(1, 0, 0, 1, "first pixel after CTRL 0x0003");
      spi_write(ADDR_IRQ_STATUS, 16'h0007);
      spi_write(ADDR_IRQ_MASK, 16'h0000);
    endtask

    // A clear while pixels are processed and records leave, and one while words fail the range check
    // at every TS_CLK edge. Records are untouched. A record whose last byte leaves more than 16 CLK
    // cycles after bit 24 is counted, one more than 16 before is not, and one in between may be; the
    // same holds for each word by the cycle in which it reaches TS_D.
    task test_clear_in_traffic();
      longint      bit24;
      longint      word_cycle[$];
      logic [15:0] data;
      int          least;
      int          most;
      int          sent;

      $display("registers: counter clear in traffic");
      chip_reset();
      write_tables(0, 1);
      configure();
      clear_results();
      stream_clear();
      for (int i = 0; i < 6; i++)
        add_pixel(24 + 8 * i, i == 0 ? 1 : 30, 0);
      expect_stream();
      quiet = 1'b0;
      fork
        send_stream(1'b1);
        begin
          wait (received.size() >= 2);
          repeat (300)
            @(posedge CLK);
          aligned_write(ADDR_CTRL, CTRL_CLEAR, bit24);
        end
      join
      wait_records(expected.size(), 1'b0, record_budget(expected.size(), stream_count));
      quiet = 1'b1;
      void'(check_records(1'b0, "pixels with a clear in flight"));
      least = 0;
      most  = 0;
      foreach (received_cycle[i]) begin
        if (received_cycle[i] + 34 > bit24 + 18)
          least++;
        if (received_cycle[i] + 34 >= bit24 - 18)
          most++;
      end
      spi_read(ADDR_CNT_RECORD, data);
      if (data < least || data > most)
        fail($sformatf("CNT_RECORD %0d after a clear among %0d records, %0d to %0d expected", data,
                       received.size(), least, most));
      expect_irq_status(IRQ_RECORD, "after a clear among records");

      // words out of range, one every TS_CLK cycle, across a clear
      spi_write(ADDR_IDLE_CYCLES, 16'd16);
      ts_idle(long_gap());
      spi_write(ADDR_CTRL, CTRL_CLEAR);
      sent = 0;
      fork
        begin
          for (int i = 0; i < 240; i++) begin
            ts_slot(1'b1, OUT_OF_RANGE);
            word_cycle.push_back(clk_count);
          end
          ts_slot(1'b0, 16'h0000);
        end
        begin
          repeat (100)
            @(posedge CLK);
          aligned_write(ADDR_CTRL, CTRL_CLEAR, bit24);
        end
      join
      repeat (20)
        @(posedge CLK);
      least = 0;
      most  = 0;
      foreach (word_cycle[i]) begin
        if (word_cycle[i] > bit24 + 17)
          least++;
        if (word_cycle[i] >= bit24 - 17)
          most++;
      end
      spi_read(ADDR_CNT_RANGE, data);
      note($sformatf("clear among words: CNT_RANGE %0d, %0d to %0d allowed", data, least, most));
      if (data < least || data > most)
        fail($sformatf("CNT_RANGE %0d after a clear among %0d words, %0d to %0d expected", data,
                       word_cycle.size(), least, most));
      spi_write(ADDR_IRQ_STATUS, 16'h0007);
      spi_write(ADDR_IRQ_MASK, 16'h0000);
    endtask

    // A read frame whose first 8 bits run at 25 MHz and whose later bits run slow enough for the fetch
    // at the CLK rate set. Its bit 8 comes 360 ns after the clearing write's bit 24.
    task stretched_read(input logic [6:0] address, input real slow_half, output logic [15:0] data);
      logic [31:0] out;
      real         half;
      out  = {1'b1, address, 16'(next_random()), 8'(next_random())};
      data = 16'h0000;
      SPI_CS_N = 1'b0;
      SPI_MOSI = out[31];
      #(SCLK_HALF);
      for (int e = 1; e <= 32; e++) begin
        half = e < 8 ? SCLK_HALF : slow_half;
        if (e >= 17)
          data[32 - e] = SPI_MISO;
        else if (SPI_MISO !== 1'b0)
          fail($sformatf("SPI_MISO %b at edge %0d of a stretched read", SPI_MISO, e));
        SCLK = 1'b1;
        #(half);
        SCLK = 1'b0;
        #(MOSI_DELAY);
        SPI_MOSI = e < 32 ? out[31 - e] : 1'b0;
        #(half - MOSI_DELAY);
      end
      SPI_CS_N = 1'b1;
      #(CS_HIGH);
      if ($isunknown(data))
        fail($sformatf("stretched read of %h gave unknown bits %b", address, data));
    endtask

    // With CLK slowed to 32 ns, the bit 8 of the frame right after the clearing write comes just after
    // the 11 CLK cycles in which the write may act, as close as a host may bring a read to the clear.
    // The read must return the value before the clear or 0.
    task test_clear_read_in_flight();
      real         periods[4];
      real         functional_period;
      logic [15:0] data;
      int          count;
      periods = '{20.0, 24.0, 28.0, 32.0};

      $display("registers: counter read in flight across a clear");
      expect_idle("before the reads in flight");
      spi_write(ADDR_CTRL, CTRL_CLEAR);
      foreach (periods[i]) begin
        count = 3 + i;
        raw_words(OUT_OF_RANGE, count);
        repeat (20)
          @(posedge CLK);
        expect_read(ADDR_CNT_RANGE, 16'(count), "before a read in flight");

        functional_period = clk_period;
        set_clk_period(periods[i]);
        spi_cs_lag  = 0.0;
        spi_cs_high = CS_HIGH;
        spi_write(ADDR_CTRL, CTRL_CLEAR);
        stretched_read(ADDR_CNT_RANGE, 4.0 * periods[i], data);
        spi_cs_lag  = SCLK_HALF;
        spi_cs_high = 60.0;
        $display("registers: read in flight with CLK at %0.0f ns gave %0d", periods[i], data);
        if (data !== 16'(count) && data !== 16'h0000)
          fail($sformatf("CNT_RANGE read %0d in flight across a clear with CLK at %0.0f ns, %0d or 0 expected",
                         data, periods[i], count));
        repeat (12)
          @(posedge CLK);
        set_clk_period(functional_period);
        expect_counts(0, 0, 0, 0, "after a read in flight across a clear");
      end
      spi_write(ADDR_IRQ_STATUS, 16'h0007);
    endtask

    // A clear in the first frame that the SPI port takes after RST_N, 8 CLK cycles on, behind a word
    // sent on the fifth TS_CLK edge; a clear in the frame right after a soft reset; and RST_N landing
    // around a clear, after which no clear is left pending.
    task test_clear_resets();
      int          counts[4];
      realtime     bit24_time;

      $display("resets: counter clear in the first frame after RST_N");
      assert_reset();
      #(reset_ns);
      fork
        begin
          RST_N = 1'b1;
          clear_results();
        end
        begin
          repeat (3)
            @(posedge TS_CLK);
          send_word(16'h2000 | 16'd7);
          ts_slot(1'b0, 16'h0000);
        end
        begin
          repeat (8)
            @(posedge CLK);
          spi_write(ADDR_CTRL, CTRL_CLEAR);
        end
      join
      expect_counts(0, 0, 0, 0, "clear in the first frame after RST_N");
      send_word(16'h2000 | 16'd8);
      ts_idle(4);
      repeat (20)
        @(posedge CLK);
      expect_counts(1, 0, 0, 0, "word after a clear in the first frame after RST_N");

      $display("resets: counter clear in the first frame after a soft reset");
      spi_write(ADDR_IDLE_CYCLES, 16'd32);
      send_pixel(3);
      finish_pixels("pixel before a soft reset and a clear");
      read_counters(counts);
      if (counts[0] != 1 || counts[3] != 1)
        fail($sformatf("CNT_RANGE %0d and CNT_RECORD %0d before a soft reset and a clear, 1 and 1 expected",
                       counts[0], counts[3]));
      spi_cs_high = CS_HIGH;
      spi_write(ADDR_CTRL, 16'h0001);
      spi_write(ADDR_CTRL, CTRL_CLEAR);
      spi_cs_high = 60.0;
      expect_counts(0, 0, 0, 0, "clear in the frame right after a soft reset");

      // a word just after the clear, before any pixel start, is counted
      send_word(16'h2000 | 16'd9);
      ts_idle(4);
      repeat (20)
        @(posedge CLK);
      expect_counts(1, 0, 0, 0, "word after a soft reset and a clear");

      // RST_N at the shortest length, from before to after the clear cycle; the counters are 0 after
      // it and count from the first word
      $display("resets: RST_N with the counter clear");
      for (int step = 0; step < 8; step++) begin
        raw_words(OUT_OF_RANGE, 2);
        fork
          spi_write(ADDR_CTRL, CTRL_CLEAR);
          begin
            wait_edge(24);
            repeat (step)
              @(posedge CLK);
            assert_reset();
            #(reset_ns);
            release_reset();
          end
        join
        expect_counts(0, 0, 0, 0, $sformatf("RST_N %0d CLK cycles after the clearing write's bit 24", step));
        send_word(16'h2000 | 16'(step));
        ts_idle(4);
        repeat (20)
          @(posedge CLK);
        expect_counts(1, 0, 0, 0, "word after RST_N with the clear");
      end
      send_pixel(9);
      finish_pixels("pixel after RST_N with the clear");
      expect_read(ADDR_CNT_RECORD, 16'd1, "CNT_RECORD after RST_N with the clear");
    endtask

    // A frame in a test mode: the SPI logic runs on CLK and SPI_CS_N resets nothing, so after RST_N
    // the frame's bits are taken at the CLK rising edges that follow, one bit per edge. SPI_CS_N stays
    // high, which lets the lock clear. The write lands about 28 edges after RST_N rises. With `words`
    // set, words outside a pixel go at edges 3 and 40.
    task capture_frame(input logic [6:0] address, input logic [15:0] data, input bit words);
      logic [23:0] out;
      real         functional_period;

      monitor_on = 1'b0;
      @(posedge CLK);
      TEST_MODE         = 1'b1;
      functional_period = clk_period;
      clk_period        = 40.0;
      repeat (4)
        @(posedge CLK);
      out = {1'b0, address, data};
      stop_clocks();
      #(10.0);
      SPI_MOSI = out[23];
      model.reset_registers();
      pulse_request = 1'b1;
      wait (!pulse_request);
      #(20.0);
      clk_run = 1'b1;
      ts_run  = 1'b1;
      for (int e = 1; e <= 48; e++) begin
        @(posedge CLK);
        #(TS_LAUNCH);
        SPI_MOSI = e < 24 ? out[23 - e] : 1'b0;
        TS_VLD   = words && (e == 2 || e == 39);
        TS_D     = 16'h2000 | 16'(e);
      end
      TS_VLD = 1'b0;

      @(posedge CLK);
      TEST_MODE  = 1'b0;
      clk_period = functional_period;
      repeat (20)
        @(posedge CLK);
      res_edges  = 0;
      clear_results();
      monitor_on = 1'b1;
    endtask

    // In capture the counters load 0 at an edge where the pulse register holds 1, so a CTRL write
    // taken in capture mode clears them: the word before it is lost and the word after it counted.
    task test_clear_capture();
      $display("capture_reset: CTRL bit 1 written in capture mode");
      chip_reset();
      capture_frame(ADDR_IRQ_MASK, 16'(IRQ_WORD_DROP), 1'b0);
      model.write(ADDR_IRQ_MASK, 16'(IRQ_WORD_DROP));
      expect_read(ADDR_IRQ_MASK, 16'(IRQ_WORD_DROP), "IRQ_MASK written in capture mode");
      capture_frame(ADDR_IRQ_MASK, 16'(IRQ_WORD_DROP), 1'b1);
      model.write(ADDR_IRQ_MASK, 16'(IRQ_WORD_DROP));
      expect_counts(2, 0, 0, 0, "two words in capture mode");
      capture_frame(ADDR_CTRL, CTRL_CLEAR, 1'b1);
      expect_counts(1, 0, 0, 0, "CTRL bit 1 written in capture mode between two words");
      expect_irq_status(IRQ_WORD_DROP, "CTRL bit 1 written in capture mode between two words");
      spi_write(ADDR_IRQ_STATUS, 16'h0007);
    endtask

    // A short scan shift with counts in every counter but CNT_CAP, then RST_N and the weight tables as
    // the host applies them after a test. The RTL has no chains, so only what RST_N leaves is judged:
    // the reset state, and counters that count from 0 with no clear pending.
    task test_scan_shift();
      real functional_period;
      int  missing;

      $display("capture_reset: scan shift, then RST_N");
      chip_reset();
      write_tables(0, 1);
      spi_write(ADDR_IDLE_CYCLES, 16'd32);
      stream_clear();
      for (int i = 0; i < 5; i++)
        add_pixel(1, 0, 0);
      model.drop_whole[model.number + 4] = 1'b1;
      expect_stream();
      run_stream("pixels before a scan shift", 1'b0, 1'b0, 0, 0, 1, missing);
      raw_words(OUT_OF_RANGE, 3);
      repeat (20)
        @(posedge CLK);
      expect_counts(3, 0, 1, 4, "before a scan shift");

      monitor_on = 1'b0;
      @(posedge CLK);
      #(2.0);
      TEST_MODE         = 1'b1;
      SCAN_EN           = 1'b1;
      functional_period = clk_period;
      clk_period        = 40.0;
      repeat (24) begin
        @(posedge CLK);
        #(TS_LAUNCH);
        TS_D   = 16'(next_random());
        TS_VLD = 1'(next_random());
      end
      @(posedge CLK);
      #(2.0);
      SCAN_EN = 1'b0;
      TS_VLD  = 1'b0;
      @(posedge CLK);
      #(2.0);
      TEST_MODE  = 1'b0;
      clk_period = functional_period;
      repeat (4)
        @(posedge CLK);
      res_edges = 0;
      chip_reset();
      expect_reset_state("after a scan shift and RST_N");

      // The shift writes the SRAMs with whatever its enables hold, so the tables are written again.
      write_tables(0, 1);
      raw_words(OUT_OF_RANGE, 2);
      send_pixel(5);
      finish_pixels("first pixel after a scan shift");
      expect_counts(2, 0, 0, 1, "counting after a scan shift and RST_N");
    endtask

    // At the end of the counters run CNT_RANGE and CNT_PIXDROP are saturated and CNT_RECORD is past
    // 32,768. CNT_CAP is driven to 0xFFFF by one pixel with 65,540 words beyond the cap, then all four
    // are cleared and count again from 0.
    task test_clear_saturated();
      logic [15:0] data;
      int          missing;

      $display("counters: CNT_CAP to saturation");
      spi_write(ADDR_BG_THR0, 16'hFFFF);
      spi_write(ADDR_IDLE_CYCLES, 16'h0400);
      spi_write(ADDR_IRQ_STATUS, 16'h0007);
      clear_results();
      model.records.delete();
      quiet = 1'b0;
      for (int i = 0; i < max_words + 65540; i++)
        send_word({i == 0, 2'(i % 4), 13'(500 + i % 3000)});
      ts_slot(1'b0, 16'h0000);
      ts_idle(long_gap());
      model.close();
      expected = model.records;
      wait_records(expected.size(), 1'b0, 80000);
      quiet = 1'b1;
      void'(check_records(1'b0, "pixel with 65,540 words beyond the cap"));
      expect_read(ADDR_CNT_RANGE + 7'd1, 16'hFFFF, "CNT_CAP saturated");
      expect_read(ADDR_CNT_RANGE, 16'hFFFF, "CNT_RANGE saturated before the clear");
      expect_read(ADDR_CNT_PIXDROP, 16'hFFFF, "CNT_PIXDROP saturated before the clear");
      spi_read(ADDR_CNT_RECORD, data);
      if (data < 16'd32768)
        fail($sformatf("CNT_RECORD %0d before the clear, which leaves its bit 15 unchecked", data));

      $display("counters: clear from saturation");
      spi_write(ADDR_CTRL, CTRL_CLEAR);
      expect_counts(0, 0, 0, 0, "clear from saturation");

      // three words outside a pixel, a pixel with two words beyond the cap, then five one-word pixels
      // of which the fifth finds no bank
      raw_words(16'h2000 | 16'd1, 3);
      clear_results();
      model.records.delete();
      stream_clear();
      add_pixel(max_words + 2, 1, 0);
      expect_stream();
      run_stream("full pixel after the clear", 1'b0, 1'b1, 0, 2, 0, missing);
      clear_results();
      model.records.delete();
      stream_clear();
      for (int i = 0; i < 5; i++)
        add_pixel(1, 0, 0);
      model.drop_whole[model.number + 4] = 1'b1;
      expect_stream();
      run_stream("pixel drop after the clear", 1'b0, 1'b0, 0, 0, 1, missing);
      expect_counts(3, 2, 1, 5, "counting again after a clear from saturation");
    endtask
