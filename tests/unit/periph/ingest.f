rtl/lrp_ingest.v
rtl/lrp_bg_estimator.v
tests/unit/periph/ingest_tb.sv
