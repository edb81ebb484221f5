# The supply pins are the TopMetal1 straps, which the chip joins from its TopMetal2 straps.
# Metal5 runs parallel to the rails, and a strap over a rail cuts off that rail's via stacks to
# TopMetal1. Each strap therefore lies midway between two rails (counted in rows from the bottom of the
# core), clear of the stacks, and meets only TopMetal1.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name lanes -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid lanes -layer Metal1 -width $rail_width -followpins
set block [ord::get_db_block]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / [$block getDbUnitsPerMicron]}]
set metal5_offset [expr {$metal5_vdd_row * $row_height}]
set metal5_spacing [expr {($metal5_vss_row - $metal5_vdd_row) * $row_height - $metal5_width}]
add_pdn_stripe -grid lanes -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset \
  -spacing $metal5_spacing -starts_with POWER
add_pdn_stripe -grid lanes -layer TopMetal1 -width $top1_width -pitch $top1_pitch -offset $top1_offset
add_pdn_connect -grid lanes -layers {Metal1 TopMetal1}
add_pdn_connect -grid lanes -layers {Metal5 TopMetal1}
pdngen
