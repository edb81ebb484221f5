source flow/common/setup.tcl
source flow/lrp_lanes/settings.tcl

read_db $::env(FLOW_IN).odb
set ::clock_tree_built 1
source flow/common/timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ANTENNA DIODES AT THE INPUTS
# The abstract carries no antenna values, so the chip's wires into these pins go unchecked. A diode
# beside each input's first gate protects them.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $antenna_cell]
set diodes 0
foreach port [get_ports -filter "direction == input"] {
  set net [$block findNet [get_name $port]]
  if {$net eq "NULL"} continue
  set bterm [$block findBTerm [get_name $port]]
  set box [$bterm getBBox]
  set instance [odb::dbInst_create $block $diode "antenna_[incr diodes]"]
  $instance setLocation [$box xMin] [$box yMin]
  $instance setPlacementStatus PLACED
  [$instance findITerm A] connect $net
}
global_connect
detailed_placement

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(FLOW_OUT)_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin $hold_margin
repair_antennas
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $::env(FLOW_OUT)_drc.rpt

# FILL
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
