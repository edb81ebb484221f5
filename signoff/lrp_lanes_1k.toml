# The derivative's partition, lrp_lanes_1k: the released partition's RTL with the define LRP_1K, which
# widens the scores to 26 bits, signed off at the specification's CLK period of 8.333 ns alone. Its
# views keep the master name lrp_lanes.
include = ["signoff/lrp_lanes_1k.limits.toml", "signoff/lrp_lanes_common.toml"]
design = "designs/lrp_lanes_1k.json"

[files]
synth = "build/lrp_lanes_1k/1_synth.v"
def = "build/lrp_lanes_1k/6_final.def"
gds = "build/lrp_lanes_1k/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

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
