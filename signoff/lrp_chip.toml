include = "signoff/lrp_chip.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/lrp_chip/1_synth.v"
def = "build/lrp_chip/6_final.def"
gds = "build/lrp_chip/6_final.gds"

# CORNERS
# The pad cells' Liberty at the supplies that match each core corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "lrp_lanes"
lef = "build/lrp_lanes/lrp_lanes.lef"
gds = "build/lrp_lanes/6_final.gds"
lib = { slow = "build/lrp_lanes/lrp_lanes_slow_1p08V_125C.lib", typical = "build/lrp_lanes/lrp_lanes_typ_1p20V_25C.lib", fast = "build/lrp_lanes/lrp_lanes_fast_1p32V_m40C.lib" }

[[macro]]
name = "lrp_ptmon"
lef = "views/lrp_ptmon.lef"
lib = { slow = "views/lrp_ptmon_slow.lib", typical = "views/lrp_ptmon_typ.lib", fast = "views/lrp_ptmon_fast.lib" }
model = ["views/lrp_ptmon_model.v"]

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

# PADS
[[timing.analog_port]]
name = ["MON_A", "MON_B"]
reason = "the monitor's analog pins go straight to their pads"

[[timing.macro_pin]]
name = ["u_pad_RES_*/pad", "u_pad_IRQ/pad", "u_pad_SPI_MISO/pad"]
reason = "the output pads' Liberty capacitance limit lies below the board's 10 pF, which their delay tables cover"

[[inserted]]
hold = { SCAN_EN = 0 }
ports = []
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
