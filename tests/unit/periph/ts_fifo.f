rtl/lrp_sync.v
rtl/lrp_reset_sync.v
rtl/lrp_ts_capture.v
rtl/lrp_ts_fifo.v
tests/unit/periph/ts_fifo_tb.sv
