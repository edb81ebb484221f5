{
  "top": "lrp_lanes",
  "files": [
    "rtl/lrp_lanes.v",
    "rtl/lrp_lane.v",
    "rtl/lrp_clock_gate.v",
    "rtl/lrp_metal_bit.v"
  ],
  "inc": [],
  "defines": {
    "LRP_1K": "1"
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lrp_chip_tb",
    "files": [
      "rtl/lrp_bg_estimator.v",
      "rtl/lrp_chip.v",
      "rtl/lrp_clock_buffer.v",
      "rtl/lrp_clock_mux.v",
      "rtl/lrp_core.v",
      "rtl/lrp_drain.v",
      "rtl/lrp_engine.v",
      "rtl/lrp_ingest.v",
      "rtl/lrp_peak_finder.v",
      "rtl/lrp_phase_gen.v",
      "rtl/lrp_ptmon.v",
      "rtl/lrp_refine.v",
      "rtl/lrp_reg_file.v",
      "rtl/lrp_reset_mux.v",
      "rtl/lrp_reset_sync.v",
      "rtl/lrp_result_port.v",
      "rtl/lrp_sequencer.v",
      "rtl/lrp_spi_slave.v",
      "rtl/lrp_sram_score.v",
      "rtl/lrp_sram_ts.v",
      "rtl/lrp_sram_weight.v",
      "rtl/lrp_sync.v",
      "rtl/lrp_table_loader.v",
      "rtl/lrp_ts_capture.v",
      "rtl/lrp_ts_fifo.v",
      "rtl/lrp_weight_arbiter.v",
      "tb/lrp_chip_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_lanes",
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +words=1024 +revision=0500",
      "+test=short +words=1024 +revision=0500",
      "+test=basic +words=1024 +revision=0500",
      "+test=tables +words=1024 +revision=0500",
      "+test=registers +words=1024 +revision=0500",
      "+test=resets +words=1024 +revision=0500"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lrp_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lrp_lanes.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
