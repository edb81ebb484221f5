{
  "top": "lrp_chip",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "CLK",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "TS_CLK",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "SCLK",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "RST_N",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "SPI_CS_N",
      "active": "high",
      "sync": false
    }
  ],
  "bench": {
    "top": "lrp_chip_tb",
    "files": [
      "tb/lrp_chip_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +revision=0400 +period_ns=6.667",
      "+test=short +revision=0400 +period_ns=6.667",
      "+test=basic +revision=0400 +period_ns=6.667",
      "+test=sizes +revision=0400 +period_ns=6.667",
      "+test=separation +revision=0400 +period_ns=6.667",
      "+test=tables +revision=0400 +period_ns=6.667",
      "+test=drops +revision=0400 +period_ns=6.667",
      "+test=registers +revision=0400 +period_ns=6.667",
      "+test=resets +revision=0400 +period_ns=6.667",
      "+test=capture_reset +revision=0400 +period_ns=6.667",
      "+test=spi_edge +revision=0400 +period_ns=6.667",
      "+test=counters +revision=0400 +period_ns=6.667"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lrp_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "lrp_lanes",
    "lrp_ptmon"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lrp_chip.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixel_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
