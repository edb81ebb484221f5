rtl/lrp_sync.v
rtl/lrp_reset_sync.v
rtl/lrp_spi_slave.v
rtl/lrp_reg_file.v
tests/unit/periph/spi_tb.sv
