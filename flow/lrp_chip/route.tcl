source flow/common/setup.tcl
source flow/lrp_chip/settings.tcl
source flow/lrp_chip/views.tcl

read_db $::env(FLOW_IN).odb
set ::clock_tree_built 1
source flow/common/timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

# ANTENNA DIODES AT THE PARTITION
# The partition's abstract carries no antenna values, so the checks cannot see the gates behind its
# inputs, nor the gate area that its outputs' wires reach. A diode goes beside each input pin of the
# partition and beside each gate that the partition drives.
set diode [$db findMaster $antenna_cell]
set lanes [$block findInst u_lanes]
set diodes 0
proc add_diode {net x y} {
  upvar #0 block block diode diode diodes diodes
  set instance [odb::dbInst_create $block $diode "lanes_antenna_[incr diodes]"]
  $instance setLocation $x $y
  $instance setPlacementStatus PLACED
  # nets held from repair take the diode too
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$instance findITerm A] connect $net
  $net setDoNotTouch $held
}
foreach term [$lanes getITerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[$term isInputSignal]} {
    set box [$term getBBox]
    add_diode $net [$box xMin] [$box yMin]
  } elseif {[$term isOutputSignal]} {
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [$load getInst] eq $lanes} continue
      lassign [[$load getInst] getLocation] x y
      add_diode $net $x $y
    }
  }
}
puts "route: $diodes antenna diodes at the partition"
global_connect
detailed_placement

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(FLOW_OUT)_congestion.rpt
estimate_parasitics -global_routing
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
repair_antennas
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $::env(FLOW_OUT)_drc.rpt

# FILL
# Fill cells only: decap cells next to some cells break Metal1 spacing (M1.b).
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
write_verilog $::env(FLOW_OUT).v

# REPORTS
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout cap slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
