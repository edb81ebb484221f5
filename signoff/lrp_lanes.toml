# The 120 MHz grade of the partition: the specification's CLK period of 8.333 ns, which the constraints
# take when CLK_PERIOD is not set.
include = ["signoff/lrp_lanes.limits.toml", "signoff/lrp_lanes_common.toml"]
design = "designs/lrp_lanes.json"

[files]
synth = "build/lrp_lanes/1_synth.v"
def = "build/lrp_lanes/6_final.def"
gds = "build/lrp_lanes/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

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

