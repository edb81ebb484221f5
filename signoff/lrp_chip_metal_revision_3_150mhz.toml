include = ["signoff/lrp_chip.limits.toml", "signoff/lrp_chip_metal_revision_3_common.toml"]
name = "lrp_chip_metal_revision_3-150mhz"
design = "build/eco/metal_revision_3/design_150mhz.json"

[[macro]]
name = "lrp_lanes"
lef = "build/lrp_lanes/lrp_lanes.lef"
gds = "build/lrp_lanes/6_final.gds"
lib = { slow = "build/lrp_lanes/lrp_lanes_slow_1p08V_125C.lib", typical = "build/lrp_lanes/lrp_lanes_typ_1p20V_25C.lib", fast = "build/lrp_lanes/lrp_lanes_fast_1p32V_m40C.lib" }
report = "build/signoff/lrp_lanes-150mhz/report.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lrp_chip.sdc"]
vars = { SIGNOFF_MODE = "func", CLK_PERIOD = "6.667" }

[[mode]]
name = "shift"
sdc = ["constraints/lrp_chip.sdc"]
vars = { SIGNOFF_MODE = "shift", CLK_PERIOD = "6.667" }

[[mode]]
name = "capture"
sdc = ["constraints/lrp_chip.sdc"]
vars = { SIGNOFF_MODE = "capture", CLK_PERIOD = "6.667" }
