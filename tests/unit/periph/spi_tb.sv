// Unit bench of the SPI slave and the register file, with a weight SRAM responder.
`timescale 1ns/1ps
module spi_tb;

  reg          clk = 1'b0;
  reg          sclk = 1'b0;
  reg          rst_n = 1'b1;
  reg          spi_cs_n = 1'b1;
  reg          spi_mosi = 1'b0;
  wire         spi_miso;
  wire         clk_rst_n;
  wire         host_valid;
  wire         host_write;
  wire [6:0]   host_address;
  wire [15:0]  host_write_data;
  wire         host_done;
  wire [15:0]  host_read_data;
  wire         host_wt_request;
  wire         host_wt_write;
  wire [7:0]   host_wt_address;
  wire [15:0]  host_wt_write_data;
  reg          host_wt_done = 1'b0;
  reg  [15:0]  host_wt_read_data = 16'h0000;
  wire [12:0]  cfg_period0;
  wire [12:0]  cfg_period1;
  wire [12:0]  cfg_period2;
  wire [12:0]  cfg_period3;
  wire [15:0]  cfg_idle_cycles;
  wire [8:0]   cfg_sep;
  wire [7:0]   cfg_k0;
  wire [7:0]   cfg_k1;
  wire [7:0]   cfg_k2;
  wire [7:0]   cfg_k3;
  wire [239:0] cfg_thresholds;
  wire         soft_reset;
  reg  [2:0]   status = 3'b000;
  reg          event_record = 1'b0;
  reg          event_pixel_drop = 1'b0;
  reg          event_word_drop_tb = 1'b0;
  reg          inject_on_clear = 1'b0;
  wire         event_word_drop;
  reg  [15:0]  count_range = 16'h0000;
  reg  [15:0]  count_cap = 16'h0000;
  reg  [15:0]  count_pixel_drop = 16'h0000;
  wire         irq;

  integer      errors = 0;
  integer      seed = 1;
  integer      soft_resets = 0;
  integer      wt_requests = 0;

  always #4.1665 clk = ~clk;

  lrp_reset_sync u_clk_reset (.clk(clk), .rst_n(rst_n), .test_mode(1'b0), .test_rst_n(rst_n), .rst_out_n(clk_rst_n));

  lrp_spi_slave u_spi (
    .spi_clock       (sclk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .clk             (clk),
    .clk_rst_n       (clk_rst_n),
    .host_valid      (host_valid),
    .host_write      (host_write),
    .host_address    (host_address),
    .host_write_data (host_write_data),
    .host_done       (host_done),
    .host_read_data  (host_read_data)
  );

  lrp_reg_file u_regs (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .host_valid         (host_valid),
    .host_write         (host_write),
    .host_address       (host_address),
    .host_write_data    (host_write_data),
    .host_done          (host_done),
    .host_read_data     (host_read_data),
    .host_wt_request    (host_wt_request),
    .host_wt_write      (host_wt_write),
    .host_wt_address    (host_wt_address),
    .host_wt_write_data (host_wt_write_data),
    .host_wt_done       (host_wt_done),
    .host_wt_read_data  (host_wt_read_data),
    .cfg_period0        (cfg_period0),
    .cfg_period1        (cfg_period1),
    .cfg_period2        (cfg_period2),
    .cfg_period3        (cfg_period3),
    .cfg_idle_cycles    (cfg_idle_cycles),
    .cfg_sep            (cfg_sep),
    .cfg_k0             (cfg_k0),
    .cfg_k1             (cfg_k1),
    .cfg_k2             (cfg_k2),
    .cfg_k3             (cfg_k3),
    .cfg_thresholds     (cfg_thresholds),
    .soft_reset         (soft_reset),
    .status_busy        (status[0]),
    .status_result_full (status[1]),
    .status_pixel_open  (status[2]),
    .event_record       (event_record),
    .event_pixel_drop   (event_pixel_drop),
    .event_word_drop    (event_word_drop),
    .count_range        (count_range),
    .count_cap          (count_cap),
    .count_pixel_drop   (count_pixel_drop),
    .irq                (irq)
  );

  // A word drop can be forced into the very cycle of a write to IRQ_STATUS
  assign event_word_drop = event_word_drop_tb | (inject_on_clear & host_valid & host_write & (host_address == 7'h03));

  // WEIGHT SRAM RESPONDER
  // Answers each request after 1 to 16 cycles, as the engine's arbiter may.

  reg  [15:0] weight_memory [0:255];
  integer     i;

  initial begin
    for (i = 0; i < 256; i = i + 1) begin
      weight_memory[i] = 16'h0000;
    end
  end

  always @(posedge clk) begin
    if (host_wt_request) begin
      wt_requests = wt_requests + 1;
      fork
        begin : respond
          reg        write;
          reg [7:0]  address;
          reg [15:0] data;
          integer    wait_cycles;
          write = host_wt_write;
          address = host_wt_address;
          data = host_wt_write_data;
          wait_cycles = 1 + $urandom(seed) % 16;
          repeat (wait_cycles) @(posedge clk);
          #0.1;
          if (write) begin
            weight_memory[address] = data;
          end else begin
            host_wt_read_data = weight_memory[address];
          end
          host_wt_done = 1'b1;
          @(posedge clk);
          #0.1;
          host_wt_done = 1'b0;
        end
      join_none
    end
  end

  // Soft reset must be a single-cycle pulse
  reg soft_reset_last = 1'b0;
  always @(posedge clk) begin
    if (soft_reset & soft_reset_last) begin
      $error("soft reset longer than one cycle");
      errors = errors + 1;
    end
    if (soft_reset) begin
      soft_resets = soft_resets + 1;
    end
    soft_reset_last <= soft_reset;
  end

  // SPI MASTER (mode 0, 25 MHz)
  // MOSI changes after SCLK falling, MISO is sampled on SCLK rising.

  reg [15:0] miso_data;
  reg        miso_nonzero;

  task frame(input [31:0] bits, input integer length);
    begin
      #7;
      frame_now(bits, length, 20.0);
    end
  endtask

  // SPI_CS_N falls at once, and the first SCLK edge follows after `lead` ns
  task frame_now(input [31:0] bits, input integer length, input real lead);
    integer n;
    begin
      miso_data = 16'h0000;
      miso_nonzero = 1'b0;
      spi_cs_n = 1'b0;
      for (n = 0; n < length; n = n + 1) begin
        if (n == 0) begin
          spi_mosi = bits[31];
          #(lead);
        end else begin
          #2;
          spi_mosi = bits[31 - n];
          #18;
        end
        sclk = 1'b1;
        if (n >= 16 && n < 32) begin
          miso_data = {miso_data[14:0], spi_miso};
        end else if (spi_miso) begin
          miso_nonzero = 1'b1;
        end
        #20;
        sclk = 1'b0;
      end
      #20;
      spi_cs_n = 1'b1;
      #40;
    end
  endtask

  task spi_write(input [6:0] address, input [15:0] data);
    begin
      frame({1'b0, address, data, 8'h00}, 24);
      if (miso_nonzero | (miso_data != 16'h0000)) begin
        $error("SPI_MISO active in a write frame");
        errors = errors + 1;
      end
    end
  endtask

  task spi_read(input [6:0] address, output [15:0] data);
    begin
      frame({1'b1, address, 24'h000000}, 32);
      data = miso_data;
      if (miso_nonzero) begin
        $error("SPI_MISO active outside read data");
        errors = errors + 1;
      end
    end
  endtask

  // REQUESTS INTO THE CLK DOMAIN

  integer    requests = 0;
  reg        request_write_seen = 1'b0;
  reg [6:0]  request_address_seen = 7'd0;
  reg [15:0] request_data_seen = 16'h0000;

  always @(posedge clk) begin
    if (host_valid) begin
      requests = requests + 1;
      request_write_seen = host_write;
      request_address_seen = host_address;
      request_data_seen = host_write_data;
    end
  end

  // REGISTER MODEL

  reg [15:0] model [0:127];
  reg [15:0] weight_model [0:255];
  reg [7:0]  wt_address_model;

  function [15:0] stored(input [6:0] address, input [15:0] data);
    begin
      stored = 16'h0000;
      if (address >= 7'h08 && address <= 7'h0B) begin
        stored = (data[12:0] < 13'd1024) ? 16'd1024 : {3'd0, data[12:0]};
      end else if (address == 7'h04) begin
        stored = {13'd0, data[2:0]};
      end else if (address == 7'h0C) begin
        stored = data;
      end else if (address == 7'h0D) begin
        stored = (data[8:0] == 9'd0) ? 16'd1 : {7'd0, data[8:0]};
      end else if (address >= 7'h10 && address <= 7'h13) begin
        stored = {8'd0, data[7:0]};
      end else if (address >= 7'h20 && address <= 7'h2E) begin
        stored = data;
      end else if (address == 7'h30) begin
        stored = {8'd0, data[7:0]};
      end
    end
  endfunction

  function writable(input [6:0] address);
    begin
      writable = (address == 7'h04) || (address >= 7'h08 && address <= 7'h0D && address != 7'h0E) ||
                 (address >= 7'h10 && address <= 7'h13) || (address >= 7'h20 && address <= 7'h2E) ||
                 (address == 7'h30);
      if (address == 7'h0E || address == 7'h0F) writable = 1'b0;
    end
  endfunction

  task model_reset;
    integer a;
    begin
      for (a = 0; a < 128; a = a + 1) begin
        model[a] = 16'h0000;
      end
      model[7'h00] = 16'h4C52;
      for (a = 8; a < 12; a = a + 1) model[a] = 16'h1FFF;
      model[7'h0C] = 16'h0400;
      model[7'h0D] = 16'h0010;
      for (a = 16; a < 20; a = a + 1) model[a] = 16'h0010;
      for (a = 32; a < 47; a = a + 1) model[a] = 16'hFFFF;
      wt_address_model = 8'd0;
    end
  endtask

  // Inputs that the register file only reflects
  task set_live_inputs;
    begin
      status = $urandom(seed);
      count_range = $urandom(seed);
      count_cap = $urandom(seed);
      count_pixel_drop = $urandom(seed);
      model[7'h02] = {13'd0, status};
      model[7'h38] = count_range;
      model[7'h39] = count_cap;
      model[7'h3A] = count_pixel_drop;
    end
  endtask

  task check_read(input [6:0] address, input [15:0] expected);
    reg [15:0] value;
    begin
      spi_read(address, value);
      if (value !== expected) begin
        $error("read 0x%02h gave 0x%04h, expected 0x%04h", address, value, expected);
        errors = errors + 1;
      end
    end
  endtask

  task check_config;
    integer t;
    begin
      if (cfg_period0 != model[8][12:0] || cfg_period1 != model[9][12:0] || cfg_period2 != model[10][12:0] ||
          cfg_period3 != model[11][12:0] || cfg_idle_cycles != model[12] || cfg_sep != model[13][8:0] ||
          cfg_k0 != model[16][7:0] || cfg_k1 != model[17][7:0] || cfg_k2 != model[18][7:0] ||
          cfg_k3 != model[19][7:0]) begin
        $error("configuration outputs differ from the registers");
        errors = errors + 1;
      end
      for (t = 0; t < 15; t = t + 1) begin
        if (cfg_thresholds[16*t +: 16] != model[32 + t]) begin
          $error("threshold %0d output differs", t);
          errors = errors + 1;
        end
      end
    end
  endtask

  // Write-1-to-clear of IRQ_STATUS, and pulses of events
  task event_pulse(input [2:0] events);
    begin
      @(posedge clk);
      #0.1;
      event_record = events[0];
      event_pixel_drop = events[1];
      event_word_drop_tb = events[2];
      @(posedge clk);
      #0.1;
      event_record = 1'b0;
      event_pixel_drop = 1'b0;
      event_word_drop_tb = 1'b0;
    end
  endtask

  integer    a;
  integer    k;
  integer    record_count;
  integer    requests_before;
  integer    taken_frames;
  reg        read_frame;
  reg        taken;
  real       offset;
  real       lead;
  reg [15:0] value;
  reg [15:0] data;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    model_reset;

    // RST_N is given a falling edge, because SCLK does not run during reset
    #1;
    rst_n = 1'b0;
    #30;
    rst_n = 1'b1;
    #80;

    // Reset values of the whole map
    set_live_inputs;
    for (a = 0; a < 128; a = a + 1) begin
      check_read(a[6:0], model[a]);
    end
    check_config;

    // Random writes everywhere but CTRL, IRQ_STATUS and WT_DATA, then a full read-back
    for (k = 0; k < 3; k = k + 1) begin
      for (a = 0; a < 128; a = a + 1) begin
        if (a != 1 && a != 3 && a != 7'h31) begin
          data = $urandom(seed);
          if (k == 0 && (a >= 8 && a <= 11)) data = data & 16'h03FF;
          if (k == 0 && a == 13) data = data & 16'hFE00;
          spi_write(a[6:0], data);
          if (writable(a[6:0])) begin
            model[a] = stored(a[6:0], data);
          end
        end
      end
      if (model[7'h30] != 16'h0000) wt_address_model = model[7'h30][7:0];
      set_live_inputs;
      for (a = 0; a < 128; a = a + 1) begin
        check_read(a[6:0], model[a]);
      end
      check_config;
    end

    // Period and separation limits
    spi_write(7'h08, 16'd1023);
    check_read(7'h08, 16'd1024);
    spi_write(7'h09, 16'd1024);
    check_read(7'h09, 16'd1024);
    spi_write(7'h0A, 16'hFFFF);
    check_read(7'h0A, 16'h1FFF);
    spi_write(7'h0B, 16'd0);
    check_read(7'h0B, 16'd1024);
    spi_write(7'h0D, 16'h0200);
    check_read(7'h0D, 16'd1);
    spi_write(7'h0D, 16'h01FF);
    check_read(7'h0D, 16'h01FF);

    // Soft reset: one pulse for a 1 in bit 0, none for a 0, reads 0
    spi_write(7'h01, 16'hFFFE);
    spi_write(7'h01, 16'h0001);
    spi_write(7'h01, 16'hFFFF);
    check_read(7'h01, 16'h0000);
    if (soft_resets != 2) begin
      $error("%0d soft reset pulses, expected 2", soft_resets);
      errors = errors + 1;
    end

    // Weight SRAM through WT_ADDR and WT_DATA, with the address wrapping
    spi_write(7'h30, 16'h00FD);
    for (k = 0; k < 6; k = k + 1) begin
      spi_write(7'h31, 16'hA500 + k);
    end
    check_read(7'h30, 16'h0003);
    spi_write(7'h30, 16'h00FD);
    for (k = 0; k < 6; k = k + 1) begin
      check_read(7'h31, 16'hA500 + k);
    end
    check_read(7'h30, 16'h0003);
    for (k = 0; k < 256; k = k + 1) begin
      weight_model[k] = $urandom(seed);
    end
    spi_write(7'h30, 16'h0000);
    for (k = 0; k < 256; k = k + 1) begin
      spi_write(7'h31, weight_model[k]);
    end
    for (k = 0; k < 256; k = k + 1) begin
      a = $urandom(seed) % 256;
      spi_write(7'h30, a);
      check_read(7'h31, weight_model[a]);
    end

    // A read of WT_DATA cut after its command byte still steps WT_ADDR
    spi_write(7'h30, 16'h0010);
    frame({1'b1, 7'h31, 24'h000000}, 12);
    #400;
    check_read(7'h30, 16'h0011);

    // A write frame cut before bit 24 writes nothing, bits after 24 are ignored
    spi_write(7'h0C, 16'h1234);
    frame({1'b0, 7'h0C, 16'hBEEF, 8'h00}, 23);
    check_read(7'h0C, 16'h1234);
    frame({1'b0, 7'h0C, 16'h5678, 8'hFF}, 32);
    check_read(7'h0C, 16'h5678);
    frame({1'b1, 7'h0C, 24'hFFFFFF}, 32);
    if (miso_data != 16'h5678) begin
      $error("read with MOSI high gave 0x%04h", miso_data);
      errors = errors + 1;
    end

    // IRQ status, mask, pin and write-1-to-clear
    spi_write(7'h03, 16'hFFFF);
    spi_write(7'h04, 16'h0000);
    event_pulse(3'b101);
    check_read(7'h03, 16'h0005);
    if (irq) begin
      $error("IRQ high with a zero mask");
      errors = errors + 1;
    end
    spi_write(7'h04, 16'h0004);
    repeat (3) @(posedge clk);
    if (!irq) begin
      $error("IRQ low with WORD_DROP set and enabled");
      errors = errors + 1;
    end
    spi_write(7'h03, 16'h0004);
    repeat (3) @(posedge clk);
    if (irq) begin
      $error("IRQ high after WORD_DROP was cleared");
      errors = errors + 1;
    end
    check_read(7'h03, 16'h0001);
    event_pulse(3'b010);
    check_read(7'h03, 16'h0003);
    spi_write(7'h03, 16'h0002);
    check_read(7'h03, 16'h0001);
    spi_write(7'h03, 16'h0000);
    check_read(7'h03, 16'h0001);
    spi_write(7'h04, 16'h0003);
    repeat (3) @(posedge clk);
    if (!irq) begin
      $error("IRQ low with RECORD set and enabled");
      errors = errors + 1;
    end

    // An event in the cycle of its clear leaves the bit set
    spi_write(7'h03, 16'h0007);
    inject_on_clear = 1'b1;
    spi_write(7'h03, 16'h0004);
    inject_on_clear = 1'b0;
    check_read(7'h03, 16'h0004);
    spi_write(7'h03, 16'h0004);
    check_read(7'h03, 16'h0000);

    // CNT_RECORD counts records and wraps
    spi_read(7'h3B, value);
    record_count = value;
    for (k = 0; k < 65536 + 5; k = k + 1) begin
      @(posedge clk);
      #0.1;
      event_record = 1'b1;
      record_count = record_count + 1;
    end
    @(posedge clk);
    #0.1;
    event_record = 1'b0;
    check_read(7'h3B, record_count[15:0]);

    // A frame cut by RST_N is ignored, and SPI waits for SPI_CS_N high after reset
    #7;
    spi_cs_n = 1'b0;
    for (k = 0; k < 24; k = k + 1) begin
      #2;
      spi_mosi = ((({1'b0, 7'h0C, 16'h7777}) >> (23 - k)) & 1) != 0;
      #18;
      sclk = 1'b1;
      #20;
      sclk = 1'b0;
      if (k == 5) begin
        rst_n = 1'b0;
        #20;
        rst_n = 1'b1;
      end
    end
    #20;
    spi_cs_n = 1'b1;
    #100;
    model_reset;
    set_live_inputs;
    check_read(7'h0C, 16'h0400);
    spi_write(7'h0C, 16'h0042);
    check_read(7'h0C, 16'h0042);

    // RST_N in the middle of a write frame, released with SPI_CS_N still low
    spi_cs_n = 1'b0;
    for (k = 0; k < 24; k = k + 1) begin
      #2;
      spi_mosi = ((({1'b0, 7'h0C, 16'h1111}) >> (23 - k)) & 1) != 0;
      #18;
      sclk = 1'b1;
      #20;
      sclk = 1'b0;
      if (k == 20) begin
        rst_n = 1'b0;
        #5;
        rst_n = 1'b1;
      end
    end
    #20;
    spi_cs_n = 1'b1;
    #100;
    check_read(7'h0C, 16'h0400);

    // Frames begun while spi_lock clears after RST_N, 0 to 12 CLK cycles after its release. Each makes
    // its own request whole or none, and from 8 CLK cycles on it always makes it.
    taken_frames = 0;
    for (k = 0; k < 48; k = k + 1) begin
      rst_n = 1'b0;
      #40;
      @(posedge clk);
      #1;
      rst_n = 1'b1;
      model_reset;
      offset = 2.1 * k;
      lead = (k % 4 == 0) ? 2.0 : 5.0 * (k % 4);
      read_frame = k % 2;
      data = $urandom(seed);
      requests_before = requests;
      #(offset);
      frame_now({read_frame, 7'h0C, data, 8'hA5}, 32, lead);
      repeat (30) @(posedge clk);
      taken = requests != requests_before;
      if (requests > requests_before + 1) begin
        $error("frame begun %0.1f ns after RST_N made %0d requests", offset, requests - requests_before);
        errors = errors + 1;
      end
      if (taken && (request_address_seen != 7'h0C || request_write_seen != !read_frame ||
                    (!read_frame && request_data_seen != data))) begin
        $error("frame begun %0.1f ns after RST_N requested %b %02h %04h", offset, request_write_seen,
               request_address_seen, request_data_seen);
        errors = errors + 1;
      end
      if (read_frame && (miso_nonzero || miso_data != (taken ? 16'h0400 : 16'h0000))) begin
        $error("read begun %0.1f ns after RST_N returned 0x%04h", offset, miso_data);
        errors = errors + 1;
      end
      if (!taken && offset >= 8.0 * 8.333) begin
        $error("frame begun %0.1f ns after RST_N was ignored", offset);
        errors = errors + 1;
      end
      if (taken) begin
        taken_frames = taken_frames + 1;
      end
    end
    $display("spi_tb: %0d of 48 frames in the lock window taken", taken_frames);
    if (taken_frames == 0 || taken_frames == 48) begin
      $error("the lock window gave one outcome only");
      errors = errors + 1;
    end

    if (errors == 0) begin
      $display("spi_tb: %0d weight SRAM requests", wt_requests);
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000000;
    $error("watchdog");
    $finish;
  end

endmodule
