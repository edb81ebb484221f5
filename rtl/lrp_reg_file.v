// Host register file in the CLK domain.
module lrp_reg_file #(
  parameter [7:0] BASE_REVISION = 8'h04,
  parameter [3:0] METAL_REVISION = 4'h0,
  parameter COUNTER_CLEAR = 0
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         weight_rst_n,    // for the weight SRAM request
  input  wire         scan_en,
  // HOST ACCESS
  input  wire         host_valid,
  input  wire         host_write,
  input  wire [6:0]   host_address,
  input  wire [15:0]  host_write_data,
  output reg          host_done,
  output reg  [15:0]  host_read_data,
  // WEIGHT SRAM
  output reg          host_wt_request,
  output reg          host_wt_write,
  output wire [7:0]   host_wt_address,
  output reg  [15:0]  host_wt_write_data,
  input  wire         host_wt_done,
  input  wire [15:0]  host_wt_read_data,
  // CONFIG
  output wire [12:0]  cfg_period0,
  output wire [12:0]  cfg_period1,
  output wire [12:0]  cfg_period2,
  output wire [12:0]  cfg_period3,
  output reg  [15:0]  cfg_idle_cycles,
  output reg  [8:0]   cfg_sep,
  output wire [7:0]   cfg_k0,
  output wire [7:0]   cfg_k1,
  output wire [7:0]   cfg_k2,
  output wire [7:0]   cfg_k3,
  output reg  [239:0] cfg_thresholds,
  output reg          soft_reset,
  output wire         clear_counters,
  // STATUS AND EVENTS
  input  wire         status_busy,
  input  wire         status_result_full,
  input  wire         status_pixel_open,
  input  wire         event_record,
  input  wire         event_pixel_drop,
  input  wire         event_word_drop,
  input  wire [15:0]  count_range,
  input  wire [15:0]  count_cap,
  input  wire [15:0]  count_pixel_drop,
  output reg          irq,
  // REVISION
  input  wire [3:0]   lanes_metal_revision
);

  localparam [6:0] ADDR_ID = 7'h00;
  localparam [6:0] ADDR_CTRL = 7'h01;
  localparam [6:0] ADDR_STATUS = 7'h02;
  localparam [6:0] ADDR_IRQ_STATUS = 7'h03;
  localparam [6:0] ADDR_IRQ_MASK = 7'h04;
  localparam [6:0] ADDR_REVISION = 7'h05;
  localparam [6:0] ADDR_IDLE_CYCLES = 7'h0C;
  localparam [6:0] ADDR_SEP = 7'h0D;
  localparam [6:0] ADDR_WT_ADDR = 7'h30;
  localparam [6:0] ADDR_WT_DATA = 7'h31;
  localparam [6:0] ADDR_CNT_RANGE = 7'h38;
  localparam [6:0] ADDR_CNT_CAP = 7'h39;
  localparam [6:0] ADDR_CNT_PIXDROP = 7'h3A;
  localparam [6:0] ADDR_CNT_RECORD = 7'h3B;

  reg  [12:0] period [0:3];
  reg  [7:0]  background_weight [0:3];
  reg  [15:0] threshold [0:14];
  reg  [7:0]  wt_address;
  reg  [2:0]  irq_status;
  reg  [2:0]  irq_mask;
  reg  [15:0] count_record;
  reg         wt_pending;
  reg  [15:0] read_value;
  wire        write;
  wire        read;
  wire        period_select;
  wire        weight_select;
  wire        threshold_select;
  wire        wt_data_select;
  wire [2:0]  irq_clear;
  wire [3:0]  metal_revision;
  integer     t;
  integer     r;

  // DECODE

  assign write = host_valid & host_write;
  assign read = host_valid & ~host_write;
  assign period_select = (host_address[6:2] == 5'b00010);
  assign weight_select = (host_address[6:2] == 5'b00100);
  assign threshold_select = (host_address[6:4] == 3'b010) & (host_address[3:0] != 4'hF);
  assign wt_data_select = (host_address == ADDR_WT_DATA);

  // CONFIG REGISTERS
  // One gate for each register, opened by a write to its address

  genvar k;

  generate
    for (k = 0; k < 4; k = k + 1) begin : period_bank
      wire period_load = write & period_select & (host_address[1:0] == k);
      wire period_clk;

      lrp_clock_gate u_period_gate (
        .clk         (clk),
        .enable      (period_load),
        .test_enable (scan_en),
        .gated_clk   (period_clk)
      );

      // Periods below 1024 bins store 1024
      always @(posedge period_clk or negedge rst_n) begin
        if (!rst_n) begin
          period[k] <= 13'h1FFF;
        end else begin
          period[k] <= (host_write_data[12:10] == 3'd0) ? 13'd1024 : host_write_data[12:0];
        end
      end
    end

    for (k = 0; k < 4; k = k + 1) begin : background_weight_bank
      wire background_weight_load = write & weight_select & (host_address[1:0] == k);
      wire background_weight_clk;

      lrp_clock_gate u_background_weight_gate (
        .clk         (clk),
        .enable      (background_weight_load),
        .test_enable (scan_en),
        .gated_clk   (background_weight_clk)
      );

      always @(posedge background_weight_clk or negedge rst_n) begin
        if (!rst_n) begin
          background_weight[k] <= 8'h10;
        end else begin
          background_weight[k] <= host_write_data[7:0];
        end
      end
    end

    for (k = 0; k < 15; k = k + 1) begin : threshold_bank
      wire threshold_load = write & threshold_select & (host_address[3:0] == k);
      wire threshold_clk;

      lrp_clock_gate u_threshold_gate (
        .clk         (clk),
        .enable      (threshold_load),
        .test_enable (scan_en),
        .gated_clk   (threshold_clk)
      );

      always @(posedge threshold_clk or negedge rst_n) begin
        if (!rst_n) begin
          threshold[k] <= 16'hFFFF;
        end else begin
          threshold[k] <= host_write_data;
        end
      end
    end
  endgenerate

  wire idle_cycles_load = write & (host_address == ADDR_IDLE_CYCLES);
  wire idle_cycles_clk;

  lrp_clock_gate u_idle_cycles_gate (
    .clk         (clk),
    .enable      (idle_cycles_load),
    .test_enable (scan_en),
    .gated_clk   (idle_cycles_clk)
  );

  always @(posedge idle_cycles_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_idle_cycles <= 16'h0400;
    end else begin
      cfg_idle_cycles <= host_write_data;
    end
  end

  wire sep_load = write & (host_address == ADDR_SEP);
  wire sep_clk;

  lrp_clock_gate u_sep_gate (
    .clk         (clk),
    .enable      (sep_load),
    .test_enable (scan_en),
    .gated_clk   (sep_clk)
  );

  // A separation of 0 stores 1
  always @(posedge sep_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_sep <= 9'd16;
    end else begin
      cfg_sep <= (host_write_data[8:0] == 9'd0) ? 9'd1 : host_write_data[8:0];
    end
  end

  // Three bits, left on the free clock
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_mask <= 3'd0;
    end else if (write & (host_address == ADDR_IRQ_MASK)) begin
      irq_mask <= host_write_data[2:0];
    end
  end

  assign cfg_period0 = period[0];
  assign cfg_period1 = period[1];
  assign cfg_period2 = period[2];
  assign cfg_period3 = period[3];
  assign cfg_k0 = background_weight[0];
  assign cfg_k1 = background_weight[1];
  assign cfg_k2 = background_weight[2];
  assign cfg_k3 = background_weight[3];

  always @(*) begin
    for (t = 0; t < 15; t = t + 1) begin
      cfg_thresholds[16*t +: 16] = threshold[t];
    end
  end

  // Soft reset, a single-cycle pulse
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset <= 1'b0;
    end else begin
      soft_reset <= write & (host_address == ADDR_CTRL) & host_write_data[0];
    end
  end

  // Counter clear, a single-cycle pulse in the cycle of the soft reset from the same write
  generate
    if (COUNTER_CLEAR != 0) begin : counter_clear
      reg clear_pulse;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          clear_pulse <= 1'b0;
        end else begin
          clear_pulse <= write & (host_address == ADDR_CTRL) & host_write_data[1];
        end
      end

      assign clear_counters = clear_pulse;
    end else begin : no_counter_clear
      assign clear_counters = 1'b0;
    end
  endgenerate

  // INTERRUPTS
  // An event in the same cycle as a write-1-to-clear of its bit leaves the bit set.

  assign irq_clear = (write & (host_address == ADDR_IRQ_STATUS)) ? host_write_data[2:0] : 3'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 3'd0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | {event_word_drop, event_pixel_drop, event_record};
      irq <= |(irq_status & irq_mask);
    end
  end

  wire count_record_load = event_record | clear_counters;
  wire count_record_clk;

  lrp_clock_gate u_count_record_gate (
    .clk         (clk),
    .enable      (count_record_load),
    .test_enable (scan_en),
    .gated_clk   (count_record_clk)
  );

  always @(posedge count_record_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_record <= 16'd0;
    end else if (clear_counters) begin
      count_record <= 16'd0;
    end else begin
      count_record <= count_record + 16'd1;
    end
  end

  // WEIGHT SRAM ACCESS
  // WT_DATA reads and writes go to the weight SRAM at WT_ADDR, which then steps by one.

  always @(posedge clk or negedge weight_rst_n) begin
    if (!weight_rst_n) begin
      wt_pending <= 1'b0;
      host_wt_request <= 1'b0;
    end else begin
      host_wt_request <= host_valid & wt_data_select;
      if (host_valid & wt_data_select) begin
        wt_pending <= 1'b1;
      end else if (wt_pending & host_wt_done) begin
        wt_pending <= 1'b0;
      end
    end
  end

  wire wt_data_load = host_valid & wt_data_select;
  wire wt_data_clk;

  lrp_clock_gate u_wt_data_gate (
    .clk         (clk),
    .enable      (wt_data_load),
    .test_enable (scan_en),
    .gated_clk   (wt_data_clk)
  );

  always @(posedge wt_data_clk or negedge weight_rst_n) begin
    if (!weight_rst_n) begin
      host_wt_write <= 1'b0;
      host_wt_write_data <= 16'h0000;
    end else begin
      host_wt_write <= host_write;
      host_wt_write_data <= host_write_data;
    end
  end

  // A WT_DATA request in the cycle of the step leaves the address unchanged
  wire wt_address_load = (wt_pending & host_wt_done & ~(host_valid & wt_data_select)) | (write & (host_address == ADDR_WT_ADDR));
  wire wt_address_clk;

  lrp_clock_gate u_wt_address_gate (
    .clk         (clk),
    .enable      (wt_address_load),
    .test_enable (scan_en),
    .gated_clk   (wt_address_clk)
  );

  always @(posedge wt_address_clk or negedge weight_rst_n) begin
    if (!weight_rst_n) begin
      wt_address <= 8'd0;
    end else if (wt_pending & host_wt_done) begin
      wt_address <= wt_address + 8'd1;
    end else begin
      wt_address <= host_write_data[7:0];
    end
  end

  assign host_wt_address = wt_address;

  // METAL REVISION

  lrp_metal_bit #(.VALUE(METAL_REVISION[0])) u_metal_bit_0 (
    .value (metal_revision[0])
  );

  lrp_metal_bit #(.VALUE(METAL_REVISION[1])) u_metal_bit_1 (
    .value (metal_revision[1])
  );

  lrp_metal_bit #(.VALUE(METAL_REVISION[2])) u_metal_bit_2 (
    .value (metal_revision[2])
  );

  lrp_metal_bit #(.VALUE(METAL_REVISION[3])) u_metal_bit_3 (
    .value (metal_revision[3])
  );

  // READ DATA

  always @(*) begin
    read_value = 16'h0000;
    if (period_select) begin
      read_value = {3'd0, period[host_address[1:0]]};
    end else if (weight_select) begin
      read_value = {8'd0, background_weight[host_address[1:0]]};
    end else if (threshold_select) begin
      for (r = 0; r < 15; r = r + 1) begin
        if (host_address[3:0] == r) begin
          read_value = threshold[r];
        end
      end
    end else begin
      case (host_address)
        ADDR_ID: read_value = 16'h4C52;
        ADDR_STATUS: read_value = {13'd0, status_pixel_open, status_result_full, status_busy};
        ADDR_IRQ_STATUS: read_value = {13'd0, irq_status};
        ADDR_IRQ_MASK: read_value = {13'd0, irq_mask};
        ADDR_REVISION: read_value = {BASE_REVISION, lanes_metal_revision, metal_revision};
        ADDR_IDLE_CYCLES: read_value = cfg_idle_cycles;
        ADDR_SEP: read_value = {7'd0, cfg_sep};
        ADDR_WT_ADDR: read_value = {8'd0, wt_address};
        ADDR_CNT_RANGE: read_value = count_range;
        ADDR_CNT_CAP: read_value = count_cap;
        ADDR_CNT_PIXDROP: read_value = count_pixel_drop;
        ADDR_CNT_RECORD: read_value = count_record;
        default: read_value = 16'h0000;
      endcase
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_done <= 1'b0;
    end else begin
      host_done <= (host_valid & ~wt_data_select) | (wt_pending & host_wt_done);
    end
  end

  wire read_data_load = (wt_pending & host_wt_done) | read;
  wire read_data_clk;

  lrp_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_data_load),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always @(posedge read_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_read_data <= 16'h0000;
    end else if (wt_pending & host_wt_done) begin
      host_read_data <= host_wt_read_data;
    end else begin
      host_read_data <= read_value;
    end
  end

endmodule
