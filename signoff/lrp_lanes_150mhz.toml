# The 150 MHz grade of the partition: the same layout, limits and checks as the 120 MHz grade, with CLK
# at 6.667 ns, which the constraints take from CLK_PERIOD. Its port budgets are the same shares of the
# shorter period.
include = ["signoff/lrp_lanes.limits.toml", "signoff/lrp_lanes_common.toml"]
name = "lrp_lanes-150mhz"
design = "designs/lrp_lanes_150mhz.json"

[files]
synth = "build/lrp_lanes/1_synth.v"
def = "build/lrp_lanes/6_final.def"
gds = "build/lrp_lanes/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/lrp_lanes.sdc"]
vars = { SIGNOFF_MODE = "func", CLK_PERIOD = "6.667" }

[[mode]]
name = "shift"
sdc = ["constraints/lrp_lanes.sdc"]
vars = { SIGNOFF_MODE = "shift", CLK_PERIOD = "6.667" }

[[mode]]
name = "capture"
sdc = ["constraints/lrp_lanes.sdc"]
vars = { SIGNOFF_MODE = "capture", CLK_PERIOD = "6.667" }

