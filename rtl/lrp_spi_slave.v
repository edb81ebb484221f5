// SPI mode 0 slave with a toggle handshake into the CLK domain.
module lrp_spi_slave (
  // SCLK SIDE
  input  wire        spi_clock,
  input  wire        rst_n,            // RST_N from its pad, not synchronized
  input  wire        test_mode,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  // CLK SIDE
  input  wire        clk,
  input  wire        clk_rst_n,
  input  wire        scan_en,
  output reg         host_valid,
  output reg         host_write,
  output reg  [6:0]  host_address,
  output reg  [15:0] host_write_data,
  input  wire        host_done,
  input  wire [15:0] host_read_data
);

  wire        frame_rst_n;
  wire        functional_frame_rst_n;
  wire        cs_n_clk;
  wire        unlocked;
  wire        request_clk;
  wire        ack_sclk;
  wire        read_end;
  wire        write_end;
  wire        read_request;
  wire        write_request;
  wire        load_read;
  wire        request_new;
  reg         spi_lock;
  reg         frame_enable;
  reg  [5:0]  bit_count;
  reg  [22:0] shift_in;
  reg         read_frame;
  reg  [15:0] miso_shift;
  reg         request_toggle;
  reg         request_write;
  reg  [6:0]  request_address;
  reg  [15:0] request_data;
  reg         request_seen;
  reg         ack_toggle;
  reg  [15:0] read_hold;

  // FRAME RESET
  // The shift state is in reset while RST_N is low or SPI_CS_N is high, so every frame counts from its
  // first SCLK edge. Its release is timed as recovery on SCLK. In test modes it follows the CLK
  // domain's reset, which is RST_N then. The bypass is a kit cell, so that with TEST_MODE held at 0
  // only the functional path reaches the clears in the netlist.
  assign functional_frame_rst_n = rst_n & ~spi_cs_n;

  lrp_reset_mux u_frame_reset_mux (
    .reset0_n    (functional_frame_rst_n),
    .reset1_n    (clk_rst_n),
    .select      (test_mode),
    .reset_out_n (frame_rst_n)
  );

  // SPI LOCK
  // Set by RST_N and cleared once the CLK domain has seen SPI_CS_N high, so a frame in progress when
  // RST_N rises is ignored.

  lrp_sync #(.WIDTH(1)) u_cs_n_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (spi_cs_n),
    .q     (cs_n_clk)
  );

  always @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      spi_lock <= 1'b1;
    end else if (cs_n_clk) begin
      spi_lock <= 1'b0;
    end
  end

  // The lock clears at any time against SCLK. It is synchronized afresh in every frame and taken once,
  // on the 7th edge, so a frame begun while it clears is either taken or ignored whole.
  lrp_sync #(.WIDTH(1)) u_lock_sync (
    .clk   (spi_clock),
    .rst_n (frame_rst_n),
    .d     (~spi_lock),
    .q     (unlocked)
  );

  always @(posedge spi_clock or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      frame_enable <= 1'b0;
    end else if (bit_count == 6'd6) begin
      frame_enable <= unlocked;
    end
  end

  // SHIFT STATE

  always @(posedge spi_clock or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= 6'd0;
      shift_in <= 23'd0;
      read_frame <= 1'b0;
      miso_shift <= 16'h0000;
    end else begin
      if (~bit_count[5]) begin
        bit_count <= bit_count + 6'd1;
      end
      shift_in <= {shift_in[21:0], spi_mosi};
      if (read_request) begin
        read_frame <= 1'b1;
      end
      miso_shift <= load_read ? read_hold : {miso_shift[14:0], 1'b0};
    end
  end

  assign spi_miso = miso_shift[15];

  // Command byte ends on the 8th rising edge, write data on the 24th
  assign read_end = (bit_count == 6'd7) & shift_in[6];
  assign write_end = (bit_count == 6'd23) & ~shift_in[22];
  assign read_request = read_end & frame_enable;
  assign write_request = write_end & frame_enable;

  // Read data enters the shift register on the 16th edge if the CLK domain has answered
  assign load_read = (bit_count == 6'd15) & read_frame & (ack_sclk == request_toggle);

  // HELD REQUEST
  // Cleared by RST_N only, so that SPI_CS_N rising never cuts a request in flight.

  always @(posedge spi_clock or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_address <= 7'd0;
      request_data <= 16'h0000;
    end else if (read_request) begin
      request_toggle <= ~request_toggle;
      request_write <= 1'b0;
      request_address <= {shift_in[5:0], spi_mosi};
    end else if (write_request) begin
      request_toggle <= ~request_toggle;
      request_write <= 1'b1;
      request_address <= shift_in[21:15];
      request_data <= {shift_in[14:0], spi_mosi};
    end
  end

  lrp_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (spi_clock),
    .rst_n (rst_n),
    .d     (ack_toggle),
    .q     (ack_sclk)
  );

  // CLK SIDE

  lrp_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (request_toggle),
    .q     (request_clk)
  );

  assign request_new = request_clk ^ request_seen;

  always @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      request_seen <= 1'b0;
      host_valid <= 1'b0;
    end else begin
      request_seen <= request_clk;
      host_valid <= request_new;
    end
  end

  // The held request has been stable for at least one CLK cycle when its toggle is seen
  wire host_request_load = request_new;
  wire host_request_clk;

  lrp_clock_gate u_host_request_gate (
    .clk         (clk),
    .enable      (host_request_load),
    .test_enable (scan_en),
    .gated_clk   (host_request_clk)
  );

  always @(posedge host_request_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      host_write <= 1'b0;
      host_address <= 7'd0;
      host_write_data <= 16'h0000;
    end else begin
      host_write <= request_write;
      host_address <= request_address;
      host_write_data <= request_data;
    end
  end

  // Answer, held for the SCLK domain
  wire answer_load = host_done;
  wire answer_clk;

  lrp_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer_load),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always @(posedge answer_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      ack_toggle <= 1'b0;
      read_hold <= 16'h0000;
    end else begin
      ack_toggle <= ~ack_toggle;
      read_hold <= host_read_data;
    end
  end

endmodule
