# The part of the partition's sign-off configuration that both speed grades and the derivative share.
# Each configuration includes it beside the specification's limits and adds its build files, its
# timestamp SRAM and its modes.
patience = 2

# PORT BUDGETS
# Shares of the period outside the partition, from the chip's paths to and from its pins.
[[timing.port]]
name = ["bc_*", "rst_n"]
modes = ["func"]
input_pct = [0.0, 30.0]

[[timing.port]]
name = ["ph_*", "wt_*"]
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_pct = [0.0, 20.0]

[[timing.port]]
name = ["sc_pair*"]
modes = ["func"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = ["sc_even*", "sc_odd*"]
modes = ["func"]
output_pct = [0.0, 35.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# The chip's drivers and loads at the partition's pins
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# THE CHIP AROUND THE PARTITION
# The partition is tested where it stands, in the chip's bench, which needs the chip's macros and pads.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "lrp_ptmon"
lef = "views/lrp_ptmon.lef"
model = ["views/lrp_ptmon_model.v"]

# BENCH AT THE PARTITION'S PORTS
# The chip's bench reaches the partition only through the core, which never drives some port patterns
# that a mutant changes, so a bench of the partition alone reads every score register too.
[[extra_bench]]
top = "lanes_ports_tb"
files = ["tests/unit/engine/lanes_ports_tb.sv"]
plusargs = ["+seed=1"]

# REVISION
[[allow]]
what = "constant_output"
names = ["metal_revision"]
reason = "the partition's metal revision, each bit driven by one of its wrapper's two tie cells so that a metal-only change can move it to the other"
