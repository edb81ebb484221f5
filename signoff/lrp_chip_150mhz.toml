# The 150 MHz grade of the chip: the same layout, limits and checks as the 120 MHz grade, with CLK at
# 6.667 ns. The constraints take the period from CLK_PERIOD; RES_CLK, CLK/2, follows it, and TS_CLK,
# SCLK and the test modes keep theirs. The bench runs CLK at the same period (its design file, written
# by scripts/grade_designs.py).
include = ["signoff/lrp_chip.limits.toml", "signoff/lrp_chip_common.toml"]
name = "lrp_chip-150mhz"
design = "designs/lrp_chip_150mhz.json"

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

