include = "signoff/lrp_lanes.limits.toml"
design = "designs/lrp_lanes.json"
patience = 2

[files]
synth = "build/lrp_lanes/1_synth.v"
def = "build/lrp_lanes/6_final.def"
gds = "build/lrp_lanes/6_final.gds"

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
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
