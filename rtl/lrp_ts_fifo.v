// Asynchronous timestamp FIFO of 16 words from TS_CLK to CLK with Gray-coded pointers.
module lrp_ts_fifo (
  // WRITE SIDE
  input  wire        ts_clk,
  input  wire        ts_rst_n,
  input  wire        write_valid,
  input  wire [15:0] write_word,
  // READ SIDE
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        soft_reset,
  input  wire        read,
  output wire        read_valid,
  output wire [15:0] read_word
);

  reg  [255:0] storage;            // entry e in bits 16e + 15 to 16e
  reg  [4:0]  write_pointer;
  reg  [4:0]  write_gray;
  wire [4:0]  read_gray_ts;
  wire        read_reset_done_ts;
  wire [4:0]  write_pointer_next;
  wire        full;
  wire        write;
  reg  [4:0]  read_pointer;
  reg  [4:0]  read_gray;
  reg  [4:0]  write_pointer_clk;
  wire [4:0]  write_gray_clk;
  wire [4:0]  write_binary_clk;
  wire [4:0]  read_pointer_next;

  // WRITE SIDE

  // Words are refused until the read side has left reset
  lrp_sync #(.WIDTH(1)) u_read_reset_sync (
    .clk   (ts_clk),
    .rst_n (ts_rst_n),
    .d     (rst_n),
    .q     (read_reset_done_ts)
  );

  lrp_sync #(.WIDTH(5)) u_read_gray_sync (
    .clk   (ts_clk),
    .rst_n (ts_rst_n),
    .d     (read_gray),
    .q     (read_gray_ts)
  );

  // Full when the pointers differ in the two top bits only
  assign full = (write_gray == {~read_gray_ts[4:3], read_gray_ts[2:0]});
  assign write = write_valid & read_reset_done_ts & ~full;
  assign write_pointer_next = write_pointer + 5'd1;

  // One gate for each entry, on TS_CLK. The storage is one vector, not an array, because an array
  // written on sixteen clocks reads as a memory with sixteen write clocks rather than as registers.
  genvar e;

  generate
    for (e = 0; e < 16; e = e + 1) begin : storage_bank
      wire storage_load = write & (write_pointer[3:0] == e);
      wire storage_clk;

      lrp_clock_gate u_storage_gate (
        .clk         (ts_clk),
        .enable      (storage_load),
        .test_enable (scan_en),
        .gated_clk   (storage_clk)
      );

      always @(posedge storage_clk) begin
        storage[e * 16 +: 16] <= write_word;
      end
    end
  endgenerate

  always @(posedge ts_clk or negedge ts_rst_n) begin
    if (!ts_rst_n) begin
      write_pointer <= 5'd0;
      write_gray <= 5'd0;
    end else if (write) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // READ SIDE

  lrp_sync #(.WIDTH(5)) u_write_gray_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_clk)
  );

  // Gray to binary
  assign write_binary_clk[4] = write_gray_clk[4];
  assign write_binary_clk[3] = write_binary_clk[4] ^ write_gray_clk[3];
  assign write_binary_clk[2] = write_binary_clk[3] ^ write_gray_clk[2];
  assign write_binary_clk[1] = write_binary_clk[2] ^ write_gray_clk[1];
  assign write_binary_clk[0] = write_binary_clk[1] ^ write_gray_clk[0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_clk <= 5'd0;
    end else begin
      write_pointer_clk <= write_binary_clk;
    end
  end

  assign read_valid = (read_pointer != write_pointer_clk);
  assign read_word = storage[read_pointer[3:0] * 16 +: 16];
  assign read_pointer_next = read_pointer + 5'd1;

  // Soft reset empties the FIFO by moving the read pointer up to the synchronized write pointer
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 5'd0;
      read_gray <= 5'd0;
    end else if (soft_reset) begin
      read_pointer <= write_pointer_clk;
      read_gray <= write_pointer_clk ^ (write_pointer_clk >> 1);
    end else if (read & read_valid) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

endmodule
