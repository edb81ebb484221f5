{
  "top": "lrp_chip",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "defines": {
    "LRP_1K": "1"
  },
  "clocks": [
    {
      "port": "CLK",
      "period_ns": 8.333,
      "target_ns": 8.333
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
      "+test=workload +words=1024 +revision=0500",
      "+test=short +words=1024 +revision=0500",
      "+test=basic +words=1024 +revision=0500",
      "+test=sizes +words=1024 +revision=0500",
      "+test=separation +words=1024 +revision=0500",
      "+test=tables +words=1024 +revision=0500",
      "+test=drops +words=1024 +revision=0500",
      "+test=registers +words=1024 +revision=0500",
      "+test=resets +words=1024 +revision=0500",
      "+test=capture_reset +words=1024 +revision=0500",
      "+test=spi_edge +words=1024 +revision=0500",
      "+test=counters +words=1024 +revision=0500"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lrp_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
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
