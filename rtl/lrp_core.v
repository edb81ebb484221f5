// Core logic of the range estimator outside the lane partition.
module lrp_core #(
  parameter LANES = 20,
  parameter WORDS = 512,
  parameter COUNTER_CLEAR = 0,
  parameter CLOCKED_WEIGHT_RESET = 0,
  parameter [7:0] BASE_REVISION = 8'h04
) (
  // CLOCKS, RESET, TEST
  input  wire                       clk,
  input  wire                       rst_n,
  input  wire                       test_mode,
  input  wire                       scan_en,
  // TIMESTAMP PORT
  input  wire                       ts_clk,
  input  wire                       ts_vld,
  input  wire [15:0]                ts_d,
  // SPI
  input  wire                       sclk,
  input  wire                       spi_cs_n,
  input  wire                       spi_mosi,
  output wire                       spi_miso,
  // RESULT PORT
  output wire                       res_clk,
  output wire                       res_vld,
  output wire [7:0]                 res_d,
  output wire                       irq,
  // LANES
  output wire                       lanes_rst_n,
  output wire                       lanes_bc_valid,
  output wire                       lanes_bc_first,
  output wire                       lanes_bc_last,
  output wire [1:0]                 lanes_bc_shift,
  output wire [1:0]                 lanes_bc_period,
  output wire [12:0]                lanes_bc_bin,
  output wire                       lanes_ph_write,
  output wire [$clog2(LANES/2)-1:0] lanes_ph_pair,
  output wire [51:0]                lanes_ph_even,
  output wire [51:0]                lanes_ph_odd,
  output wire                       lanes_ph_even_enable,
  output wire                       lanes_ph_odd_enable,
  output wire [12:0]                lanes_cfg_period0,
  output wire [12:0]                lanes_cfg_period1,
  output wire [12:0]                lanes_cfg_period2,
  output wire [12:0]                lanes_cfg_period3,
  output wire                       lanes_wt_write,
  output wire                       lanes_wt_all,
  output wire [3:0]                 lanes_wt_entry,
  output wire [15:0]                lanes_wt_data,
  output wire [$clog2(LANES/2)-1:0] lanes_sc_pair,
  input  wire [15+$clog2(WORDS):0]  lanes_sc_even,
  input  wire [15+$clog2(WORDS):0]  lanes_sc_odd,
  input  wire [3:0]                 lanes_metal_revision,
  // SCAN
  output wire [7:0]                 lanes_scan_in,
  input  wire [7:0]                 lanes_scan_out
);

  // CLOCKS AND RESETS

  wire ts_clock;
  wire spi_clock;
  wire clk_rst_n;
  wire ts_rst_n;

  // In test modes the TS_CLK and SCLK domains run on CLK
  lrp_clock_mux u_ts_clock_mux (
    .clock0    (ts_clk),
    .clock1    (clk),
    .select    (test_mode),
    .clock_out (ts_clock)
  );

  lrp_clock_mux u_spi_clock_mux (
    .clock0    (sclk),
    .clock1    (clk),
    .select    (test_mode),
    .clock_out (spi_clock)
  );

  // In test modes the CLK domain takes RST_N and the other domains take the CLK domain's reset, which is
  // then the same. Verilator 5.046 shared the term of two bypass muxes that both select RST_N, and never
  // updated it after the bench changed TEST_MODE, which held the test modes in reset.
  lrp_reset_sync u_clk_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_out_n  (clk_rst_n)
  );

  lrp_reset_sync u_ts_reset_sync (
    .clk        (ts_clock),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (clk_rst_n),
    .rst_out_n  (ts_rst_n)
  );

  assign lanes_rst_n = clk_rst_n;

  // The registers that hold the weight SRAM's inputs, and the request registers ahead of them, take a
  // reset whose assertion also follows CLK. The asynchronous assertion of the CLK domain's reset could
  // otherwise change the macro's address, data or enable inside its setup and hold window and write a
  // table entry that the host never addressed. A request that the CLK domain's reset disturbs needs two
  // more CLK edges to reach the macro, and this reset is asserted by then.
  wire weight_rst_n;

  generate
    if (CLOCKED_WEIGHT_RESET != 0) begin : weight_reset
      lrp_reset_sync_clocked u_weight_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .test_rst_n (clk_rst_n),
        .rst_out_n  (weight_rst_n)
      );
    end else begin : no_weight_reset
      assign weight_rst_n = clk_rst_n;
    end
  endgenerate

  // TIMESTAMP INPUT

  wire        capture_valid;
  wire [15:0] capture_word;
  wire        fifo_valid;
  wire [15:0] fifo_word;
  wire        fifo_read;
  wire        soft_reset;
  wire        clear_counters;

  lrp_ts_capture u_ts_capture (
    .ts_clk     (ts_clock),
    .ts_rst_n   (ts_rst_n),
    .ts_vld     (ts_vld),
    .ts_d       (ts_d),
    .word_valid (capture_valid),
    .word       (capture_word)
  );

  lrp_ts_fifo u_ts_fifo (
    .ts_clk      (ts_clock),
    .ts_rst_n    (ts_rst_n),
    .scan_en     (scan_en),
    .write_valid (capture_valid),
    .write_word  (capture_word),
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .soft_reset  (soft_reset),
    .read        (fifo_read),
    .read_valid  (fifo_valid),
    .read_word   (fifo_word)
  );

  // INGEST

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
  wire         bg_clear;
  wire         bg_add;
  wire [1:0]   bg_period;
  wire [15:0]  bg_background;
  wire [3:0]   bg_table_index;
  wire [3:0]   bank_free;
  wire         ing_claim;
  wire         ing_write;
  wire [1:0]   ing_bank;
  wire [$clog2(WORDS)-1:0] ing_address;
  wire [15:0]  ing_data;
  wire         ing_close;
  wire [$clog2(WORDS):0] ing_word_count;
  wire [15:0]  ing_pixel_number;
  wire [15:0]  ing_background;
  wire [3:0]   ing_table_index;
  wire         ing_cap_overflow;
  wire         ingest_pixel_active;
  wire         ingest_busy;
  wire         drop_word;
  wire         drop_pixel;
  wire [15:0]  count_range;
  wire [15:0]  count_cap;
  wire [15:0]  count_pixel_drop;

  lrp_ingest #(
    .WORDS (WORDS)
  ) u_ingest (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .soft_reset       (soft_reset),
    .clear_counters   (clear_counters),
    .fifo_valid       (fifo_valid),
    .fifo_word        (fifo_word),
    .fifo_read        (fifo_read),
    .cfg_period0      (cfg_period0),
    .cfg_period1      (cfg_period1),
    .cfg_period2      (cfg_period2),
    .cfg_period3      (cfg_period3),
    .cfg_idle_cycles  (cfg_idle_cycles),
    .bg_clear         (bg_clear),
    .bg_add           (bg_add),
    .bg_period        (bg_period),
    .bg_background    (bg_background),
    .bg_table_index   (bg_table_index),
    .bank_free        (bank_free),
    .ing_claim        (ing_claim),
    .ing_write        (ing_write),
    .ing_bank         (ing_bank),
    .ing_address      (ing_address),
    .ing_data         (ing_data),
    .ing_close        (ing_close),
    .ing_word_count   (ing_word_count),
    .ing_pixel_number (ing_pixel_number),
    .ing_background   (ing_background),
    .ing_table_index  (ing_table_index),
    .ing_cap_overflow (ing_cap_overflow),
    .pixel_active     (ingest_pixel_active),
    .busy             (ingest_busy),
    .drop_word        (drop_word),
    .drop_pixel       (drop_pixel),
    .count_range      (count_range),
    .count_cap        (count_cap),
    .count_pixel_drop (count_pixel_drop)
  );

  lrp_bg_estimator #(
    .WORDS (WORDS)
  ) u_bg_estimator (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .scan_en        (scan_en),
    .clear          (bg_clear),
    .add            (bg_add),
    .period         (bg_period),
    .cfg_k0         (cfg_k0),
    .cfg_k1         (cfg_k1),
    .cfg_k2         (cfg_k2),
    .cfg_k3         (cfg_k3),
    .cfg_thresholds (cfg_thresholds),
    .background     (bg_background),
    .table_index    (bg_table_index)
  );

  // HOST INTERFACE

  wire        host_valid;
  wire        host_write;
  wire [6:0]  host_address;
  wire [15:0] host_write_data;
  wire        host_done;
  wire [15:0] host_read_data;
  wire        host_wt_request;
  wire        host_wt_write;
  wire [7:0]  host_wt_address;
  wire [15:0] host_wt_write_data;
  wire        host_wt_done;
  wire [15:0] host_wt_read_data;
  wire        engine_busy;
  wire        result_full;
  wire        result_pending;
  wire        record_sent;
  wire        status_busy;

  assign status_busy = engine_busy | fifo_valid | ingest_busy | result_pending;

  lrp_spi_slave u_spi_slave (
    .spi_clock       (spi_clock),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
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

  lrp_reg_file #(
    .BASE_REVISION (BASE_REVISION),
    .COUNTER_CLEAR (COUNTER_CLEAR)
  ) u_reg_file (
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .weight_rst_n         (weight_rst_n),
    .scan_en              (scan_en),
    .host_valid           (host_valid),
    .host_write           (host_write),
    .host_address         (host_address),
    .host_write_data      (host_write_data),
    .host_done            (host_done),
    .host_read_data       (host_read_data),
    .host_wt_request      (host_wt_request),
    .host_wt_write        (host_wt_write),
    .host_wt_address      (host_wt_address),
    .host_wt_write_data   (host_wt_write_data),
    .host_wt_done         (host_wt_done),
    .host_wt_read_data    (host_wt_read_data),
    .cfg_period0          (cfg_period0),
    .cfg_period1          (cfg_period1),
    .cfg_period2          (cfg_period2),
    .cfg_period3          (cfg_period3),
    .cfg_idle_cycles      (cfg_idle_cycles),
    .cfg_sep              (cfg_sep),
    .cfg_k0               (cfg_k0),
    .cfg_k1               (cfg_k1),
    .cfg_k2               (cfg_k2),
    .cfg_k3               (cfg_k3),
    .cfg_thresholds       (cfg_thresholds),
    .soft_reset           (soft_reset),
    .clear_counters       (clear_counters),
    .status_busy          (status_busy),
    .status_result_full   (result_full),
    .status_pixel_open    (ingest_pixel_active),
    .event_record         (record_sent),
    .event_pixel_drop     (drop_pixel),
    .event_word_drop      (drop_word),
    .count_range          (count_range),
    .count_cap            (count_cap),
    .count_pixel_drop     (count_pixel_drop),
    .irq                  (irq),
    .lanes_metal_revision (lanes_metal_revision)
  );

  assign lanes_cfg_period0 = cfg_period0;
  assign lanes_cfg_period1 = cfg_period1;
  assign lanes_cfg_period2 = cfg_period2;
  assign lanes_cfg_period3 = cfg_period3;

  // ENGINE

  wire        rec_valid;
  wire        rec_ready;
  wire [15:0] rec_pixel_number;
  wire [15:0] rec_range_a;
  wire [15+$clog2(WORDS):0] rec_score_a;
  wire [15:0] rec_range_b;
  wire [15+$clog2(WORDS):0] rec_score_b;
  wire [15:0] rec_background;
  wire [15:0] rec_flags;

  lrp_engine #(
    .LANES (LANES),
    .WORDS (WORDS)
  ) u_engine (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .weight_rst_n       (weight_rst_n),
    .scan_en            (scan_en),
    .soft_reset         (soft_reset),
    .bank_free          (bank_free),
    .ing_claim          (ing_claim),
    .ing_write          (ing_write),
    .ing_bank           (ing_bank),
    .ing_address        (ing_address),
    .ing_data           (ing_data),
    .ing_close          (ing_close),
    .ing_word_count     (ing_word_count),
    .ing_pixel_number   (ing_pixel_number),
    .ing_background     (ing_background),
    .ing_table_index    (ing_table_index),
    .ing_cap_overflow   (ing_cap_overflow),
    .cfg_period0        (cfg_period0),
    .cfg_period1        (cfg_period1),
    .cfg_period2        (cfg_period2),
    .cfg_period3        (cfg_period3),
    .cfg_sep            (cfg_sep),
    .host_wt_request    (host_wt_request),
    .host_wt_write      (host_wt_write),
    .host_wt_address    (host_wt_address),
    .host_wt_write_data (host_wt_write_data),
    .host_wt_done       (host_wt_done),
    .host_wt_read_data  (host_wt_read_data),
    .rec_valid          (rec_valid),
    .rec_ready          (rec_ready),
    .rec_pixel_number   (rec_pixel_number),
    .rec_range_a        (rec_range_a),
    .rec_score_a        (rec_score_a),
    .rec_range_b        (rec_range_b),
    .rec_score_b        (rec_score_b),
    .rec_background     (rec_background),
    .rec_flags          (rec_flags),
    .busy               (engine_busy),
    .bc_valid           (lanes_bc_valid),
    .bc_first           (lanes_bc_first),
    .bc_last            (lanes_bc_last),
    .bc_shift           (lanes_bc_shift),
    .bc_period          (lanes_bc_period),
    .bc_bin             (lanes_bc_bin),
    .ph_write           (lanes_ph_write),
    .ph_pair            (lanes_ph_pair),
    .ph_even            (lanes_ph_even),
    .ph_odd             (lanes_ph_odd),
    .ph_even_enable     (lanes_ph_even_enable),
    .ph_odd_enable      (lanes_ph_odd_enable),
    .wt_write           (lanes_wt_write),
    .wt_all             (lanes_wt_all),
    .wt_entry           (lanes_wt_entry),
    .wt_data            (lanes_wt_data),
    .sc_pair            (lanes_sc_pair),
    .sc_even            (lanes_sc_even),
    .sc_odd             (lanes_sc_odd)
  );

  // RESULT PORT

  wire       result_vld;
  wire [7:0] result_d;

  lrp_result_port #(
    .WORDS (WORDS)
  ) u_result_port (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_pixel_number (rec_pixel_number),
    .rec_range_a      (rec_range_a),
    .rec_score_a      (rec_score_a),
    .rec_range_b      (rec_range_b),
    .rec_score_b      (rec_score_b),
    .rec_background   (rec_background),
    .rec_flags        (rec_flags),
    .buffer_full      (result_full),
    .pending          (result_pending),
    .record_sent      (record_sent),
    .res_clk          (res_clk),
    .res_vld          (result_vld),
    .res_d            (result_d)
  );

  // SCAN
  // Chains are stitched after placement; the stitch rewires lanes_scan_in and reads scan_en.

  assign lanes_scan_in = 8'h00;
  assign res_d = test_mode ? lanes_scan_out : result_d;
  assign res_vld = result_vld;

endmodule
