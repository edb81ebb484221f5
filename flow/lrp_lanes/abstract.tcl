# One corner a session: with several loaded, every view would get the slow corner's clock-to-output.
set ::corners [list $::env(FLOW_CORNER)]
source flow/common/setup.tcl
source flow/lrp_lanes/settings.tcl

read_db $::env(FLOW_IN).odb
if {$::env(FLOW_TREE)} {
  set ::clock_tree_built 1
}
source flow/common/timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$::env(FLOW_ROUTED)} {
  extract_parasitics -ext_model_file $rcx_rules -for_timing
} else {
  estimate_parasitics -placement
}

set name $corner_name($::env(FLOW_CORNER))
write_timing_model -corner $::env(FLOW_CORNER) -library_name lrp_lanes_$name -cell_name lrp_lanes \
  $::env(FLOW_OUT)_$name.lib

# ABSTRACT AND PARASITICS
# The extraction rules are nominal only, so one SPEF serves every corner.
if {$::env(FLOW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT).lef
  if {$::env(FLOW_ROUTED)} {
    write_spef $::env(FLOW_OUT).spef
  }
}
