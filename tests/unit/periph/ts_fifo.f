$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
rtl/lrp_sync.v
rtl/lrp_reset_mux.v
rtl/lrp_reset_sync.v
rtl/lrp_ts_capture.v
rtl/lrp_ts_fifo.v
tests/unit/periph/ts_fifo_tb.sv
