set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal5 runs along the rails, and a strap over a rail would cut that rail's via stacks to TopMetal1, while
# joining a strap to the rail of its own net would lay via arrays on Metal2 to Metal4 along the whole row.
# Each strap therefore lies midway between two rails and meets only TopMetal1.
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / [$block getDbUnitsPerMicron]}]
set metal5_offset [expr {$row_height * 4.5}]
set metal5_spacing [expr {$row_height * 10 - $metal5_width}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset \
  -spacing $metal5_spacing -starts_with POWER -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch -offset $top1_offset \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_width -pitch $top2_pitch -offset $top2_offset \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMS
# Their supply pins run upright on Metal4, so each gets Metal5 straps of its own across them.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset 10.0 \
  -spacing [expr {$metal5_pitch / 2 - $metal5_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# PARTITION AND MONITOR
# Both are joined from TopMetal2 to their TopMetal1 pins. The monitor's obstructions keep every other
# strap out of the keep-out.
define_pdn_grid -name lanes -macro -instances {u_lanes} -voltage_domains CORE
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}
define_pdn_grid -name monitor -macro -instances {u_ptmon} -voltage_domains CORE
add_pdn_connect -grid monitor -layers {TopMetal1 TopMetal2}

pdngen
