# FLOORPLAN
# The outline is square. Its side is derived from the cell area after the scan swap, grown by the
# tree, port buffers and repair (10% measured from placement to routing), at 70% utilization, rounded
# up to 10 um: 391,537 um2 at 20 lanes gives 800 um. The chip places against a frozen outline, so
# die_side holds it and the floorplan fails if the derived side grows beyond it.
set utilization 0.70
set repair_growth 1.10
set core_margin 3.78
set die_side 800

# Ports by edge, as name patterns
set pins_west {bc_*}
set pins_north {sc_*}
set pins_south {ph_* wt_* cfg_*}
set pins_clock_edge bottom
set pins_clock {clk rst_n}
set pins_scan_edge bottom
set scan_chains 8

# POWER
set rail_width 0.44
set metal5_width 2.2
set metal5_pitch 75.6
set metal5_vdd_row 9.5
set metal5_vss_row 14.5
set top1_width 2.2
set top1_pitch 75.6
set top1_offset 18.9

# PLACEMENT
set place_density 0.78

# SPARE CELLS
# A square grid of islands in microns from the core's south-west corner, whose diagonal half-pitch is
# 93 um
set spare_pitch {132 132}
set spare_offset {66 66}
set spare_stagger 0
set spare_reach 100
set spare_clearance 4.0

# CLOCK TREE
set cts_cluster_size 8
set cts_cluster_diameter 120
set cts_buffer_distance 400
set hold_margin 0.05

# ROUTING
set layer_adjustment {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15}
