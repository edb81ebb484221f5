include = ["signoff/lrp_chip.limits.toml", "signoff/lrp_chip_metal_revision_3_common.toml"]
name = "lrp_chip_metal_revision_3"
design = "build/eco/metal_revision_3/design.json"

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
