# The 120 MHz grade of the chip: the specification's CLK period of 8.333 ns, which the constraints take
# when CLK_PERIOD is not set.
include = ["signoff/lrp_chip.limits.toml", "signoff/lrp_chip_common.toml"]
design = "design.json"

[files]
synth = "build/lrp_chip/1_synth.v"
def = "build/lrp_chip/6_final.def"
gds = "build/lrp_chip/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "lrp_lanes"
lef = "build/lrp_lanes/lrp_lanes.lef"
gds = "build/lrp_lanes/6_final.gds"
lib = { slow = "build/lrp_lanes/lrp_lanes_slow_1p08V_125C.lib", typical = "build/lrp_lanes/lrp_lanes_typ_1p20V_25C.lib", fast = "build/lrp_lanes/lrp_lanes_fast_1p32V_m40C.lib" }
report = "build/signoff/lrp_lanes/report.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lrp_chip.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/lrp_chip.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/lrp_chip.sdc"]
vars = { SIGNOFF_MODE = "capture" }

