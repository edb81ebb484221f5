source flow/common/setup.tcl
source flow/lrp_chip/settings.tcl
source flow/lrp_chip/views.tcl
source flow/lrp_chip/scan.tcl
source flow/common/spares.tcl
source flow/common/revision_ties.tcl

read_db $::env(FLOW_IN).odb
source flow/common/timing.tcl
set block [ord::get_db_block]

# PAD NETS
# Each port joins its pad directly, and the board's 10 pF lies beyond what the output pads' Liberty allows,
# so repair must not buffer between them.
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
  }
}

# FIRST PLACEMENT
global_placement -density $place_density -pad_left 1 -pad_right 1

# SCAN CHAINS
scan_stitch_chip $scan_chains

# FINAL PLACEMENT
global_placement -incremental -timing_driven -density $place_density -pad_left 1 -pad_right 1
write_db $::env(FLOW_OUT)_global.odb

estimate_parasitics -placement
repair_design
pair_revision_ties
detailed_placement

# SPARE CELLS
# The islands go where the legal logic stands, with some reach in hand, and a second legalization moves
# the logic off them. Cells that it moves out of reach get islands of their own. The islands also reach
# the RES_CLK cells that the clock tree script sets in front of the pad.
set strips [spare_pad_strips $spare_pad_patterns $spare_pad_depth]
set later [spare_later_points $spare_later_pads $spare_pad_depth]
spare_cover $spare_large_kinds $spare_small_kinds $spare_reach_kinds $spare_large_least [expr {$spare_budget - $spare_reserve}] \
  $spare_plan_reach $spare_step $spare_clearance $strips $later
detailed_placement
set islands [spare_cover $spare_large_kinds $spare_small_kinds $spare_reach_kinds $spare_large_least $spare_budget $spare_reach \
  $spare_step $spare_clearance $strips $later]
global_connect
puts "place: $islands spare islands"
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
write_verilog $::env(FLOW_OUT).v

# REPORTS
lassign [spare_distances] cells worst nearest
puts [format "place: %d logic cells, worst distance to a spare of each kind %.1f um (%s)" $cells $worst $nearest]
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
