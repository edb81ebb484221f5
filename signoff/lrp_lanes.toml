# The 120 MHz grade of the partition: the specification's CLK period of 8.333 ns, which the constraints
# take when CLK_PERIOD is not set.
include = ["signoff/lrp_lanes.limits.toml", "signoff/lrp_lanes_common.toml"]
design = "designs/lrp_lanes.json"

[[mode]]
name = "func"
sdc = ["constraints/lrp_lanes.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/lrp_lanes.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/lrp_lanes.sdc"]
vars = { SIGNOFF_MODE = "capture" }

