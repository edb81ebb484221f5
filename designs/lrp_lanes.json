{
  "top": "lrp_lanes",
  "files": ["rtl/lrp_lanes.v", "rtl/lrp_lane.v", "rtl/lrp_clock_gate.v"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 8.333, "target_ns": 8.333}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "lrp_chip_tb",
    "files": ["RTL_REST", "tb/lrp_chip_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "instance": "dut.u_lanes",
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=basic"]
  },
  "spec": "doc/plan.rst",
  "model": "model/lrp_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/lrp_lanes.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
