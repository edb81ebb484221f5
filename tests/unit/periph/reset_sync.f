$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
rtl/lrp_reset_mux.v
rtl/lrp_reset_sync.v
tests/unit/periph/reset_sync_tb.sv
