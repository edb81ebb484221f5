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

  reg  [15:0] storage [0:15];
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

  always @(posedge ts_clk) begin
    if (write) begin
      storage[write_pointer[3:0]] <= write_word;
    end
  end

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
  assign read_word = storage[read_pointer[3:0]];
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
