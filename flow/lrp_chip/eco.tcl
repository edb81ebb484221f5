source flow/common/setup.tcl
source flow/lrp_chip/settings.tcl
source flow/lrp_chip/views.tcl

read_db $::env(FLOW_IN).odb
set ::clock_tree_built 1
source flow/common/timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# PARASITICS
# Sign-off's own extraction when a run of it is named, since it scales the nominal rules for each
# corner, else the flow's.
set parasitics ""
if {[info exists ::env(ECO_PARASITICS)]} {
  set parasitics $::env(ECO_PARASITICS)
}
proc annotate {} {
  upvar #0 parasitics parasitics corner_name corner_name rcx_rules rcx_rules
  if {$parasitics eq ""} {
    extract_parasitics -ext_model_file $rcx_rules -for_timing
    return
  }
  foreach corner $::corners {
    read_spef -corner $corner $parasitics/$corner_name($corner).spef
  }
}
annotate
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
# In a test mode only the paths between registers are repaired. Delay on a port's path would come out of
# the functional budgets at the pins (SPI_MOSI has 2 ns at slow) and of the RES data-to-clock skew, and
# those ports met their test-mode hold before routing.
if {$mode ne "func"} {
  set_false_path -hold -from [all_inputs]
  set_false_path -hold -to [all_outputs]
}
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "eco: %s mode before, setup %.3f ns, hold %.3f ns" $mode $setup_before $hold_before]

# REPAIR
# Only cells that repair adds or resizes move. Each net whose pins changed or moved loses its wires and
# is routed again.
if {$setup_before < 0 || $hold_before < $eco_hold_target} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  remove_fillers
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  # The test modes run at 40 ns, so only their hold is repaired.
  if {$mode eq "func"} {
    repair_timing -setup -hold -hold_margin $eco_hold_margin
  } else {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(FLOW_OUT)_drc.rpt
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
write_verilog $::env(FLOW_OUT).v

# REPORTS
extract_parasitics -ext_model_file $rcx_rules -for_timing
puts [format "eco: %s mode after, setup %.3f ns, hold %.3f ns (flow extraction)" $mode [worst_slack -max] \
  [worst_slack -min]]
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout cap slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
