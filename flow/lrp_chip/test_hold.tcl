source flow/common/setup.tcl
source flow/lrp_chip/settings.tcl
source flow/lrp_chip/views.tcl
source flow/common/spares.tcl

read_db $::env(FLOW_IN).odb
set ::clock_tree_built 1
source flow/common/timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# HOLD IN A TEST MODE
# Every register takes CLK here and every input has a minimum delay of 0 at the pin, so the inputs and the
# paths between the domains need hold repair that the functional constraints do not ask for. The cells
# that it adds are kept from later functional repair, which would take them out again.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# The timestamp inputs are repaired against a minimum input delay below their budget. Routing and the
# metal fill slow their capture registers' clock, which passes about ten levels of the TS_CLK tree, more
# than their data, and took 0.08 ns of the repair's margin on the 6.667 ns layout. Their functional
# setup against TS_CLK has over 2 ns to spare.
set_input_delay -clock CLK -min [expr {-$timestamp_hold_extra}] [get_ports {TS_D[*] TS_VLD}]

estimate_parasitics -placement
puts [format "test_hold: %s mode, hold %.3f ns before" $::env(SIGNOFF_MODE) [worst_slack -min]]
repair_timing -hold -hold_margin $hold_margin
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
    incr added
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "test_hold: %s mode, hold %.3f ns after, setup %.3f ns, %d cells added" $::env(SIGNOFF_MODE) \
  [worst_slack -min] [worst_slack -max] $added]

# SPARE CELLS
# The tree and the repairs add cells, some in channels that no island reaches. They get islands from what
# is left of the budget.
set strips [spare_pad_strips $spare_pad_patterns $spare_pad_depth]
set islands [spare_cover $spare_large_kinds $spare_small_kinds $spare_reach_kinds $spare_large_least $spare_budget $spare_reach \
  $spare_step $spare_clearance $strips {}]
global_connect
detailed_placement
lassign [spare_distances] cells worst nearest
puts [format "test_hold: %d spare islands, %d logic cells, worst distance to a spare of each kind %.1f um (%s)" \
  $islands $cells $worst $nearest]

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def

# REPORTS
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 3
