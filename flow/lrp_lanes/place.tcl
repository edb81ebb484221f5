source flow/common/setup.tcl
source flow/lrp_lanes/settings.tcl
source flow/common/scan_stitch.tcl
source flow/common/spares.tcl
source flow/common/revision_ties.tcl

read_db $::env(FLOW_IN).odb
source flow/common/timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# SPARE CELLS
set islands [spare_islands $spare_pitch $spare_offset $spare_stagger $spare_clearance {} $spare_reach]
global_connect
puts "place: $islands spare islands"

# FIRST PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend scan_inputs "scan_in\[$chain\]"
  lappend scan_outputs "scan_out\[$chain\]"
}
scan_stitch $scan_inputs $scan_outputs

# PORT BUFFERS
buffer_ports -inputs -outputs

# FINAL PLACEMENT
global_placement -incremental -timing_driven -density $place_density
write_db $::env(FLOW_OUT)_global.odb

estimate_parasitics -placement
repair_design
pair_revision_ties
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
report_check_types -max_slew -max_capacitance -max_fanout -violators
