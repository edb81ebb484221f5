$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
rtl/lrp_sync.v
rtl/lrp_reset_mux.v
rtl/lrp_reset_sync.v
rtl/lrp_spi_slave.v
rtl/lrp_reg_file.v
tests/unit/periph/spi_tb.sv
