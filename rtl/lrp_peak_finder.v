// Peak search over a pixel's 1,024 coarse scores for the best and the best separated candidate.
module lrp_peak_finder #(
  parameter WORDS = 512
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        clear,
  input  wire        start,
  input  wire        start_buffer,
  input  wire [8:0]  cfg_sep,
  output wire        read_enable,
  output wire [8:0]  read_address,
  output reg         buffer,
  input  wire [15+$clog2(WORDS):0] even_score,   // registered bank outputs, candidate 2a
  input  wire [15+$clog2(WORDS):0] odd_score,    // candidate 2a + 1
  output reg         done,
  output reg  [9:0]  first,
  output reg  [9:0]  second
);

  localparam IDLE = 2'd0;
  localparam SCAN = 2'd1;
  localparam DRAIN = 2'd2;

  reg [1:0]  state;
  reg        second_scan;
  reg [9:0]  address;

  // READ TAGS
  reg        read_1;
  reg [8:0]  address_1;
  reg        read_2;
  reg [8:0]  address_2;

  assign read_enable = (state == SCAN) && !address[9];
  assign read_address = address[8:0];

  // PAIR STAGE
  wire [9:0]  even_index = {address_2, 1'b0};
  wire [9:0]  odd_index = {address_2, 1'b1};
  wire [10:0] even_distance = (even_index >= first) ? {1'b0, even_index - first} : {1'b0, first - even_index};
  wire [10:0] odd_distance = (odd_index >= first) ? {1'b0, odd_index - first} : {1'b0, first - odd_index};
  wire        even_allowed = !second_scan || (even_distance >= {2'd0, cfg_sep});
  wire        odd_allowed = !second_scan || (odd_distance >= {2'd0, cfg_sep});

  reg        pair_valid;
  reg [15+$clog2(WORDS):0] pair_score;
  reg [9:0]  pair_index;

  // BEST SO FAR
  reg        best_valid;
  reg [15+$clog2(WORDS):0] best_score;
  reg [9:0]  best_index;

  wire pair_better = pair_valid && (!best_valid || pair_score > best_score);
  wire pipeline_empty = !read_1 && !read_2 && !pair_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      second_scan <= 1'b0;
      buffer <= 1'b0;
      read_1 <= 1'b0;
      address_1 <= 9'd0;
      read_2 <= 1'b0;
      address_2 <= 9'd0;
      pair_valid <= 1'b0;
      pair_score <= '0;
      pair_index <= 10'd0;
      best_valid <= 1'b0;
      done <= 1'b0;
    end else if (clear) begin
      state <= IDLE;
      read_1 <= 1'b0;
      read_2 <= 1'b0;
      pair_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;

      read_1 <= read_enable;
      address_1 <= read_address;
      read_2 <= read_1;
      address_2 <= address_1;

      // Lower index wins a tie, within the pair and against the best so far.
      pair_valid <= read_2 && (even_allowed || odd_allowed);
      if (even_allowed && (!odd_allowed || even_score >= odd_score)) begin
        pair_score <= even_score;
        pair_index <= even_index;
      end else begin
        pair_score <= odd_score;
        pair_index <= odd_index;
      end

      if (pair_better) begin
        best_valid <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            buffer <= start_buffer;
            second_scan <= 1'b0;
            best_valid <= 1'b0;
            state <= SCAN;
          end
        end

        SCAN: begin
          if (address[9]) begin
            state <= DRAIN;
          end
        end

        default: begin
          if (pipeline_empty) begin
            best_valid <= 1'b0;
            if (!second_scan) begin
              second_scan <= 1'b1;
              state <= SCAN;
            end else begin
              done <= 1'b1;
              state <= IDLE;
            end
          end
        end
      endcase
    end
  end

  // GATED REGISTERS
  wire scan_start = (state == IDLE) && start;
  wire scan_step = (state == SCAN) && !address[9];
  wire scan_end = (state != IDLE) && (state != SCAN) && pipeline_empty;
  wire address_load = (scan_start || scan_step || (scan_end && !second_scan)) && !clear;
  wire best_load = pair_better && !clear;
  wire first_load = scan_end && !second_scan && !clear;
  wire second_load = scan_end && second_scan && !clear;
  wire address_clk;
  wire best_clk;
  wire first_clk;
  wire second_clk;

  lrp_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_load),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  lrp_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (best_load),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  lrp_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  lrp_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  // The gate opens at the start of each scan, which clears the address, and for each read.
  always @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= 10'd0;
    end else if (state == SCAN) begin
      address <= address + 10'd1;
    end else begin
      address <= 10'd0;
    end
  end

  always @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_score <= '0;
      best_index <= 10'd0;
    end else begin
      best_score <= pair_score;
      best_index <= pair_index;
    end
  end

  always @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 10'd0;
    end else begin
      first <= best_index;
    end
  end

  always @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      second <= 10'd0;
    end else begin
      second <= best_valid ? best_index : first;
    end
  end

endmodule
