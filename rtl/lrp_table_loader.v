// Weight table loader that fills the lanes' shadow table for the next pass.
module lrp_table_loader (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        weight_rst_n,     // for the registers that make the SRAM request
  input  wire        scan_en,
  input  wire        clear,
  input  wire        start,            // table request below is valid
  input  wire [3:0]  start_index,
  input  wire        start_flat,       // coarse pass: largest entry in all 16 places
  input  wire        write_allow,      // the running pass has loaded its active table
  input  wire        consume,          // the prepared pass starts
  input  wire        invalidate,       // the host wrote the weight SRAM
  output reg         ready,
  output wire        read_request,
  output wire [7:0]  read_address,
  input  wire        read_grant,
  input  wire        read_valid,
  input  wire [15:0] read_data,
  output reg         wt_write,
  output reg         wt_all,
  output reg  [3:0]  wt_entry,
  output reg  [15:0] wt_data
);

  localparam IDLE = 2'd0;
  localparam HOLD = 2'd1;
  localparam LOAD = 2'd2;
  localparam DONE = 2'd3;

  reg [1:0]  state;
  reg        shadow_valid;      // shadow table holds shadow_index / shadow_flat
  reg [3:0]  shadow_index;
  reg        shadow_flat;
  reg [4:0]  issued;
  reg [3:0]  received;
  reg [15:0] largest;
  reg        stale;             // a host write met the load in progress

  wire       same_table = shadow_valid && (shadow_index == start_index) && (shadow_flat == start_flat);
  wire [15:0] largest_next = (received == 4'd0 || read_data > largest) ? read_data : largest;

  assign read_request = (state == LOAD) && !issued[4];
  assign read_address = {shadow_index, issued[3:0]};

  // CONTROL
  always @(posedge clk or negedge weight_rst_n) begin
    if (!weight_rst_n) begin
      state <= IDLE;
      ready <= 1'b0;
      shadow_valid <= 1'b0;
      stale <= 1'b0;
      wt_write <= 1'b0;
      wt_all <= 1'b0;
    end else if (clear) begin
      state <= IDLE;
      ready <= 1'b0;
      shadow_valid <= 1'b0;
      wt_write <= 1'b0;
      wt_all <= 1'b0;
    end else begin
      wt_write <= 1'b0;
      wt_all <= 1'b0;

      // A copy in the shadow table is only reused while the SRAM is unchanged.
      if (invalidate) begin
        shadow_valid <= 1'b0;
        stale <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            if (same_table) begin
              ready <= 1'b1;
              state <= DONE;
            end else begin
              shadow_valid <= 1'b0;
              state <= HOLD;
            end
          end
        end

        HOLD: begin
          if (write_allow) begin
            stale <= invalidate;
            state <= LOAD;
          end
        end

        // Reads are issued as the arbiter grants them; the words come back in order.
        LOAD: begin
          if (read_valid) begin
            if (!shadow_flat) begin
              wt_write <= 1'b1;
            end
            if (received == 4'd15) begin
              if (shadow_flat) begin
                wt_write <= 1'b1;
                wt_all <= 1'b1;
              end
              shadow_valid <= !stale && !invalidate;
              ready <= 1'b1;
              state <= DONE;
            end
          end
        end

        default: begin
          if (consume) begin
            ready <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // TABLE SELECTION
  wire shadow_load = !clear && (state == IDLE) && start && !same_table;
  wire shadow_clk;

  lrp_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_load),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always @(posedge shadow_clk or negedge weight_rst_n) begin
    if (!weight_rst_n) begin
      shadow_index <= 4'd0;
      shadow_flat <= 1'b0;
    end else begin
      shadow_index <= start_index;
      shadow_flat <= start_flat;
    end
  end

  // READ COUNTERS
  wire load_begin = (state == HOLD) && write_allow;
  wire word_arrives = (state == LOAD) && read_valid;

  wire issued_load = !clear && (load_begin || (read_request && read_grant));
  wire issued_clk;

  lrp_clock_gate u_issued_gate (
    .clk         (clk),
    .enable      (issued_load),
    .test_enable (scan_en),
    .gated_clk   (issued_clk)
  );

  always @(posedge issued_clk or negedge weight_rst_n) begin
    if (!weight_rst_n) begin
      issued <= 5'd0;
    end else if (state == HOLD) begin
      issued <= 5'd0;
    end else begin
      issued <= issued + 5'd1;
    end
  end

  wire received_load = !clear && (load_begin || word_arrives);
  wire received_clk;

  lrp_clock_gate u_received_gate (
    .clk         (clk),
    .enable      (received_load),
    .test_enable (scan_en),
    .gated_clk   (received_clk)
  );

  always @(posedge received_clk or negedge rst_n) begin
    if (!rst_n) begin
      received <= 4'd0;
    end else if (state == HOLD) begin
      received <= 4'd0;
    end else begin
      received <= received + 4'd1;
    end
  end

  // LARGEST ENTRY
  wire largest_load = !clear && word_arrives;
  wire largest_clk;

  lrp_clock_gate u_largest_gate (
    .clk         (clk),
    .enable      (largest_load),
    .test_enable (scan_en),
    .gated_clk   (largest_clk)
  );

  always @(posedge largest_clk or negedge rst_n) begin
    if (!rst_n) begin
      largest <= 16'd0;
    end else begin
      largest <= largest_next;
    end
  end

  // SHADOW TABLE WRITE
  wire wt_entry_load = !clear && word_arrives && !shadow_flat;
  wire wt_entry_clk;

  lrp_clock_gate u_wt_entry_gate (
    .clk         (clk),
    .enable      (wt_entry_load),
    .test_enable (scan_en),
    .gated_clk   (wt_entry_clk)
  );

  always @(posedge wt_entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      wt_entry <= 4'd0;
    end else begin
      wt_entry <= received;
    end
  end

  // A flat table is written once, with the largest entry, after its 16th word.
  wire wt_data_load = !clear && word_arrives && (!shadow_flat || (received == 4'd15));
  wire wt_data_clk;

  lrp_clock_gate u_wt_data_gate (
    .clk         (clk),
    .enable      (wt_data_load),
    .test_enable (scan_en),
    .gated_clk   (wt_data_clk)
  );

  always @(posedge wt_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      wt_data <= 16'd0;
    end else if (shadow_flat) begin
      wt_data <= largest_next;
    end else begin
      wt_data <= read_data;
    end
  end

endmodule
