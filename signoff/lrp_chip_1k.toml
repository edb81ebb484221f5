# The derivative's chip, lrp_chip_1k: 1,024 timestamp words per pixel in 1024x16 banks, built from the
# released RTL with the defines of designs/lrp_chip_1k.json and signed off at the specification's CLK
# period of 8.333 ns alone.
include = ["signoff/lrp_chip_1k.limits.toml", "signoff/lrp_chip_common.toml"]
design = "designs/lrp_chip_1k.json"

[files]
synth = "build/lrp_chip_1k/1_synth.v"
def = "build/lrp_chip_1k/6_final.def"
gds = "build/lrp_chip_1k/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

[[macro]]
name = "lrp_lanes"
lef = "build/lrp_lanes_1k/lrp_lanes.lef"
gds = "build/lrp_lanes_1k/6_final.gds"
lib = { slow = "build/lrp_lanes_1k/lrp_lanes_slow_1p08V_125C.lib", typical = "build/lrp_lanes_1k/lrp_lanes_typ_1p20V_25C.lib", fast = "build/lrp_lanes_1k/lrp_lanes_fast_1p32V_m40C.lib" }
report = "build/signoff/lrp_lanes_1k/report.json"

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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["RST_N"]
to = ["u_core.weight_reset.u_weight_reset_sync.stage*"]
modes = ["func"]
reason = "the board's reset as data into the two-flop synchronizer whose output clears the weight SRAM's input registers, so that their clear both asserts and releases on a CLK edge"
