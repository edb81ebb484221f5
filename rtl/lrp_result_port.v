// Result record buffer and byte serializer for the RES port.
module lrp_result_port #(
  parameter WORDS = 512
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  // RECORD
  input  wire        rec_valid,
  output wire        rec_ready,
  input  wire [15:0] rec_pixel_number,
  input  wire [15:0] rec_range_a,
  input  wire [15+$clog2(WORDS):0] rec_score_a,
  input  wire [15:0] rec_range_b,
  input  wire [15+$clog2(WORDS):0] rec_score_b,
  input  wire [15:0] rec_background,
  input  wire [15:0] rec_flags,
  // STATUS
  output wire        buffer_full,
  output wire        pending,
  output reg         record_sent,
  // PORT
  output wire        res_clk,
  output reg         res_vld,
  output reg  [7:0]  res_d
);

  localparam SCORE_BITS = 16 + $clog2(WORDS);
  localparam ENTRY_BITS = 80 + 2 * SCORE_BITS;
  localparam SCORE_PAD = 32 - SCORE_BITS;
  localparam SCORE_A_LOW = ENTRY_BITS - 32 - SCORE_BITS;
  localparam RANGE_B_LOW = SCORE_A_LOW - 16;

  reg  [ENTRY_BITS-1:0] entry0;
  reg  [ENTRY_BITS-1:0] entry1;
  reg  [1:0]   entry_valid;
  reg          write_entry;
  reg          done_seen;
  reg          divider;
  reg          sending;
  reg  [4:0]   byte_index;
  reg          serial_entry;
  reg          done_toggle;
  reg  [7:0]   next_byte;
  wire [ENTRY_BITS-1:0] record_in;
  wire [ENTRY_BITS-1:0] record_out;
  wire [143:0] record_bytes;
  wire         accept;
  wire         done_new;
  wire         start;
  wire         res_clk_div;

  // RECORD BUFFER (CLK)
  // The buffer changes only in cycles that end on a falling edge of RES_CLK_DIV, so the serializer
  // never samples an entry on the edge that writes it. This also keeps zero-delay simulation free of
  // races between CLK and the divided clock.

  assign record_in = {rec_pixel_number, rec_range_a, rec_score_a, rec_range_b, rec_score_b, rec_background, rec_flags};
  assign rec_ready = divider & ~entry_valid[write_entry];
  assign accept = rec_valid & rec_ready;
  assign buffer_full = &entry_valid;
  assign pending = |entry_valid;

  wire entry0_load = accept & ~write_entry;
  wire entry0_clk;

  lrp_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (entry0_load),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  always @(posedge entry0_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry0 <= '0;
    end else begin
      entry0 <= record_in;
    end
  end

  wire entry1_load = accept & write_entry;
  wire entry1_clk;

  lrp_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (entry1_load),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always @(posedge entry1_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry1 <= '0;
    end else begin
      entry1 <= record_in;
    end
  end

  // The serializer flips done_toggle as it leaves a record, and that record is the one
  // before serial_entry. The toggle is seen in a cycle that ends on a falling edge of the divider.
  assign done_new = done_toggle ^ done_seen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      write_entry <= 1'b0;
      done_seen <= 1'b0;
      record_sent <= 1'b0;
    end else begin
      done_seen <= done_toggle;
      record_sent <= done_new;
      if (accept) begin
        write_entry <= ~write_entry;
      end
      if (accept & ~write_entry) begin
        entry_valid[0] <= 1'b1;
      end else if (done_new & serial_entry) begin
        entry_valid[0] <= 1'b0;
      end
      if (accept & write_entry) begin
        entry_valid[1] <= 1'b1;
      end else if (done_new & ~serial_entry) begin
        entry_valid[1] <= 1'b0;
      end
    end
  end

  // DIVIDER
  // RES_CLK_DIV is taken from a named buffer after the divider so that the generated clock has a
  // fixed source pin, and RES_CLK leaves from the same net as the pad registers' clock.

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider <= 1'b0;
    end else begin
      divider <= ~divider;
    end
  end

  lrp_clock_buffer u_clock_buffer (
    .clock_in  (divider),
    .clock_out (res_clk_div)
  );

  assign res_clk = res_clk_div;

  // SERIALIZER (RES_CLK_DIV)

  assign record_out = serial_entry ? entry1 : entry0;
  assign record_bytes = {record_out[ENTRY_BITS-1:ENTRY_BITS-32], {SCORE_PAD{1'b0}}, record_out[ENTRY_BITS-33:SCORE_A_LOW],
    record_out[SCORE_A_LOW-1:RANGE_B_LOW], {SCORE_PAD{1'b0}}, record_out[RANGE_B_LOW-1:0]};
  assign start = ~sending & entry_valid[serial_entry];

  always @(*) begin
    case (byte_index)
      5'd0: next_byte = record_bytes[143:136];
      5'd1: next_byte = record_bytes[135:128];
      5'd2: next_byte = record_bytes[127:120];
      5'd3: next_byte = record_bytes[119:112];
      5'd4: next_byte = record_bytes[111:104];
      5'd5: next_byte = record_bytes[103:96];
      5'd6: next_byte = record_bytes[95:88];
      5'd7: next_byte = record_bytes[87:80];
      5'd8: next_byte = record_bytes[79:72];
      5'd9: next_byte = record_bytes[71:64];
      5'd10: next_byte = record_bytes[63:56];
      5'd11: next_byte = record_bytes[55:48];
      5'd12: next_byte = record_bytes[47:40];
      5'd13: next_byte = record_bytes[39:32];
      5'd14: next_byte = record_bytes[31:24];
      5'd15: next_byte = record_bytes[23:16];
      5'd16: next_byte = record_bytes[15:8];
      default: next_byte = record_bytes[7:0];
    endcase
  end

  // A record is 18 byte cycles with RES_VLD high, then one cycle low before the next
  always @(posedge res_clk_div or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      byte_index <= 5'd0;
      serial_entry <= 1'b0;
      done_toggle <= 1'b0;
      res_vld <= 1'b0;
      res_d <= 8'h00;
    end else if (sending & (byte_index == 5'd18)) begin
      sending <= 1'b0;
      byte_index <= 5'd0;
      serial_entry <= ~serial_entry;
      done_toggle <= ~done_toggle;
      res_vld <= 1'b0;
      res_d <= 8'h00;
    end else if (sending | start) begin
      sending <= 1'b1;
      byte_index <= byte_index + 5'd1;
      res_vld <= 1'b1;
      res_d <= next_byte;
    end
  end

endmodule
