// Setebos-LRP chip: pad ring, core logic, lane partition and the monitor keep-out.
module lrp_chip #(
`ifdef LRP_1K
  parameter WORDS = 1024,
  parameter COUNTER_CLEAR = 1,
  parameter CLOCKED_WEIGHT_RESET = 1,
  parameter [7:0] BASE_REVISION = 8'h05
`else
  parameter WORDS = 512,
  parameter COUNTER_CLEAR = 0,
  parameter CLOCKED_WEIGHT_RESET = 0,
  parameter [7:0] BASE_REVISION = 8'h04
`endif
) (
  input  wire        CLK,
  input  wire        RST_N,
  input  wire        TEST_MODE,
  input  wire        SCAN_EN,
  input  wire        TS_CLK,
  input  wire        TS_VLD,
  input  wire [15:0] TS_D,
  input  wire        SCLK,
  input  wire        SPI_CS_N,
  input  wire        SPI_MOSI,
  output wire        SPI_MISO,
  output wire        RES_CLK,
  output wire        RES_VLD,
  output wire [7:0]  RES_D,
  output wire        IRQ,
  inout  wire        MON_A,
  inout  wire        MON_B
);

  wire        clk;
  wire        rst_n;
  wire        test_mode;
  wire        scan_en;
  wire        ts_clk;
  wire        ts_vld;
  wire [15:0] ts_d;
  wire        sclk;
  wire        spi_cs_n;
  wire        spi_mosi;
  wire        spi_miso;
  wire        res_clk;
  wire        res_vld;
  wire [7:0]  res_d;
  wire        irq;
  wire        mon_a;
  wire        mon_b;

  // WEST PADS

  sg13g2_IOPadIn u_pad_TS_CLK (
    .pad (TS_CLK),
    .p2c (ts_clk)
  );

  sg13g2_IOPadIn u_pad_TS_D_0 (
    .pad (TS_D[0]),
    .p2c (ts_d[0])
  );

  sg13g2_IOPadIn u_pad_TS_D_1 (
    .pad (TS_D[1]),
    .p2c (ts_d[1])
  );

  sg13g2_IOPadIn u_pad_TS_D_2 (
    .pad (TS_D[2]),
    .p2c (ts_d[2])
  );

  sg13g2_IOPadIn u_pad_TS_D_3 (
    .pad (TS_D[3]),
    .p2c (ts_d[3])
  );

  sg13g2_IOPadIn u_pad_TS_D_4 (
    .pad (TS_D[4]),
    .p2c (ts_d[4])
  );

  sg13g2_IOPadIn u_pad_TS_D_5 (
    .pad (TS_D[5]),
    .p2c (ts_d[5])
  );

  sg13g2_IOPadIn u_pad_TS_D_6 (
    .pad (TS_D[6]),
    .p2c (ts_d[6])
  );

  sg13g2_IOPadIn u_pad_TS_D_7 (
    .pad (TS_D[7]),
    .p2c (ts_d[7])
  );

  sg13g2_IOPadIn u_pad_TS_D_8 (
    .pad (TS_D[8]),
    .p2c (ts_d[8])
  );

  sg13g2_IOPadIn u_pad_TS_D_9 (
    .pad (TS_D[9]),
    .p2c (ts_d[9])
  );

  sg13g2_IOPadIn u_pad_TS_D_10 (
    .pad (TS_D[10]),
    .p2c (ts_d[10])
  );

  sg13g2_IOPadIn u_pad_TS_D_11 (
    .pad (TS_D[11]),
    .p2c (ts_d[11])
  );

  sg13g2_IOPadIn u_pad_TS_D_12 (
    .pad (TS_D[12]),
    .p2c (ts_d[12])
  );

  sg13g2_IOPadIn u_pad_TS_D_13 (
    .pad (TS_D[13]),
    .p2c (ts_d[13])
  );

  sg13g2_IOPadIn u_pad_TS_D_14 (
    .pad (TS_D[14]),
    .p2c (ts_d[14])
  );

  sg13g2_IOPadIn u_pad_TS_D_15 (
    .pad (TS_D[15]),
    .p2c (ts_d[15])
  );

  sg13g2_IOPadIn u_pad_TS_VLD (
    .pad (TS_VLD),
    .p2c (ts_vld)
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();

  // EAST PADS

  sg13g2_IOPadOut16mA u_pad_RES_CLK (
    .pad (RES_CLK),
    .c2p (res_clk)
  );

  sg13g2_IOPadOut16mA u_pad_RES_D_0 (
    .pad (RES_D[0]),
    .c2p (res_d[0])
  );

  sg13g2_IOPadOut16mA u_pad_RES_D_1 (
    .pad (RES_D[1]),
    .c2p (res_d[1])
  );

  sg13g2_IOPadOut16mA u_pad_RES_D_2 (
    .pad (RES_D[2]),
    .c2p (res_d[2])
  );

  sg13g2_IOPadOut16mA u_pad_RES_D_3 (
    .pad (RES_D[3]),
    .c2p (res_d[3])
  );

  sg13g2_IOPadOut16mA u_pad_RES_D_4 (
    .pad (RES_D[4]),
    .c2p (res_d[4])
  );

  sg13g2_IOPadOut16mA u_pad_RES_D_5 (
    .pad (RES_D[5]),
    .c2p (res_d[5])
  );

  sg13g2_IOPadOut16mA u_pad_RES_D_6 (
    .pad (RES_D[6]),
    .c2p (res_d[6])
  );

  sg13g2_IOPadOut16mA u_pad_RES_D_7 (
    .pad (RES_D[7]),
    .c2p (res_d[7])
  );

  sg13g2_IOPadOut16mA u_pad_RES_VLD (
    .pad (RES_VLD),
    .c2p (res_vld)
  );

  sg13g2_IOPadOut16mA u_pad_IRQ (
    .pad (IRQ),
    .c2p (irq)
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_1 ();

  // SOUTH PADS

  sg13g2_IOPadIn u_pad_CLK (
    .pad (CLK),
    .p2c (clk)
  );

  sg13g2_IOPadIn u_pad_RST_N (
    .pad (RST_N),
    .p2c (rst_n)
  );

  sg13g2_IOPadIn u_pad_SCLK (
    .pad (SCLK),
    .p2c (sclk)
  );

  sg13g2_IOPadIn u_pad_SPI_CS_N (
    .pad (SPI_CS_N),
    .p2c (spi_cs_n)
  );

  sg13g2_IOPadIn u_pad_SPI_MOSI (
    .pad (SPI_MOSI),
    .p2c (spi_mosi)
  );

  sg13g2_IOPadOut16mA u_pad_SPI_MISO (
    .pad (SPI_MISO),
    .c2p (spi_miso)
  );

  sg13g2_IOPadIn u_pad_TEST_MODE (
    .pad (TEST_MODE),
    .p2c (test_mode)
  );

  sg13g2_IOPadIn u_pad_SCAN_EN (
    .pad (SCAN_EN),
    .p2c (scan_en)
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();

  // NORTH PADS

  sg13g2_IOPadAnalog u_pad_MON_A (
    .pad    (MON_A),
    .padres (mon_a)
  );

  sg13g2_IOPadAnalog u_pad_MON_B (
    .pad    (MON_B),
    .padres (mon_b)
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();

  // CORE AND PARTITION

  // Equal to the defaults of lrp_core and lrp_lanes. The partition takes WORDS from LRP_1K as the
  // chip does, since a parameter on its instance would change the released netlist.
  localparam LANES = 20;

  wire        lanes_rst_n;
  wire        lanes_bc_valid;
  wire        lanes_bc_first;
  wire        lanes_bc_last;
  wire [1:0]  lanes_bc_shift;
  wire [1:0]  lanes_bc_period;
  wire [12:0] lanes_bc_bin;
  wire        lanes_ph_write;
  wire [$clog2(LANES/2)-1:0] lanes_ph_pair;
  wire [51:0] lanes_ph_even;
  wire [51:0] lanes_ph_odd;
  wire        lanes_ph_even_enable;
  wire        lanes_ph_odd_enable;
  wire [12:0] lanes_cfg_period0;
  wire [12:0] lanes_cfg_period1;
  wire [12:0] lanes_cfg_period2;
  wire [12:0] lanes_cfg_period3;
  wire        lanes_wt_write;
  wire        lanes_wt_all;
  wire [3:0]  lanes_wt_entry;
  wire [15:0] lanes_wt_data;
  wire [$clog2(LANES/2)-1:0] lanes_sc_pair;
  wire [15+$clog2(WORDS):0] lanes_sc_even;
  wire [15+$clog2(WORDS):0] lanes_sc_odd;
  wire [3:0]  lanes_metal_revision;
  wire [7:0]  lanes_scan_in;
  wire [7:0]  lanes_scan_out;

  lrp_core #(
    .WORDS         (WORDS),
    .COUNTER_CLEAR (COUNTER_CLEAR),
    .CLOCKED_WEIGHT_RESET (CLOCKED_WEIGHT_RESET),
    .BASE_REVISION (BASE_REVISION)
  ) u_core (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .ts_clk               (ts_clk),
    .ts_vld               (ts_vld),
    .ts_d                 (ts_d),
    .sclk                 (sclk),
    .spi_cs_n             (spi_cs_n),
    .spi_mosi             (spi_mosi),
    .spi_miso             (spi_miso),
    .res_clk              (res_clk),
    .res_vld              (res_vld),
    .res_d                (res_d),
    .irq                  (irq),
    .lanes_rst_n          (lanes_rst_n),
    .lanes_bc_valid       (lanes_bc_valid),
    .lanes_bc_first       (lanes_bc_first),
    .lanes_bc_last        (lanes_bc_last),
    .lanes_bc_shift       (lanes_bc_shift),
    .lanes_bc_period      (lanes_bc_period),
    .lanes_bc_bin         (lanes_bc_bin),
    .lanes_ph_write       (lanes_ph_write),
    .lanes_ph_pair        (lanes_ph_pair),
    .lanes_ph_even        (lanes_ph_even),
    .lanes_ph_odd         (lanes_ph_odd),
    .lanes_ph_even_enable (lanes_ph_even_enable),
    .lanes_ph_odd_enable  (lanes_ph_odd_enable),
    .lanes_cfg_period0    (lanes_cfg_period0),
    .lanes_cfg_period1    (lanes_cfg_period1),
    .lanes_cfg_period2    (lanes_cfg_period2),
    .lanes_cfg_period3    (lanes_cfg_period3),
    .lanes_wt_write       (lanes_wt_write),
    .lanes_wt_all         (lanes_wt_all),
    .lanes_wt_entry       (lanes_wt_entry),
    .lanes_wt_data        (lanes_wt_data),
    .lanes_sc_pair        (lanes_sc_pair),
    .lanes_sc_even        (lanes_sc_even),
    .lanes_sc_odd         (lanes_sc_odd),
    .lanes_scan_in        (lanes_scan_in),
    .lanes_scan_out       (lanes_scan_out),
    .lanes_metal_revision (lanes_metal_revision)
  );

  lrp_lanes u_lanes (
    .clk            (clk),
    .rst_n          (lanes_rst_n),
    .bc_valid       (lanes_bc_valid),
    .bc_first       (lanes_bc_first),
    .bc_last        (lanes_bc_last),
    .bc_shift       (lanes_bc_shift),
    .bc_period      (lanes_bc_period),
    .bc_bin         (lanes_bc_bin),
    .ph_write       (lanes_ph_write),
    .ph_pair        (lanes_ph_pair),
    .ph_even        (lanes_ph_even),
    .ph_odd         (lanes_ph_odd),
    .ph_even_enable (lanes_ph_even_enable),
    .ph_odd_enable  (lanes_ph_odd_enable),
    .cfg_period0    (lanes_cfg_period0),
    .cfg_period1    (lanes_cfg_period1),
    .cfg_period2    (lanes_cfg_period2),
    .cfg_period3    (lanes_cfg_period3),
    .wt_write       (lanes_wt_write),
    .wt_all         (lanes_wt_all),
    .wt_entry       (lanes_wt_entry),
    .wt_data        (lanes_wt_data),
    .sc_pair        (lanes_sc_pair),
    .sc_even        (lanes_sc_even),
    .sc_odd         (lanes_sc_odd),
    .metal_revision (lanes_metal_revision),
    .scan_en        (scan_en),
    .scan_in        (lanes_scan_in),
    .scan_out       (lanes_scan_out)
  );

  // MONITOR

  lrp_ptmon u_ptmon (
    .MON_A (mon_a),
    .MON_B (mon_b)
  );

endmodule
