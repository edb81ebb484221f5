# One corner a session: with several loaded, every timing view would get the slow corner's delays.
set ::corners [list $::env(FLOW_CORNER)]
source flow/common/setup.tcl
source flow/lrp_chip/settings.tcl
source flow/lrp_chip/views.tcl

read_db $::env(FLOW_IN).odb
set ::clock_tree_built 1
source flow/common/timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -ext_model_file $rcx_rules -for_timing
set out $::env(FLOW_OUT)
set what $::env(HANDOFF_VIEWS)

# TIMING VIEW
if {"lib" in $what} {
  set name $corner_name($::env(FLOW_CORNER))
  write_timing_model -corner $::env(FLOW_CORNER) -library_name lrp_chip_$name -cell_name lrp_chip \
    $out/lrp_chip_$name.lib
}

# CONSTRAINTS OF THE MODE
if {"sdc" in $what} {
  write_sdc -no_timestamp $out/lrp_chip_$::env(SIGNOFF_MODE).sdc
}

# ABSTRACT, NETLIST AND PARASITICS
# The extraction rules are nominal only, so one SPEF serves every corner.
if {"layout" in $what} {
  write_abstract_lef -bloat_occupied_layers $out/lrp_chip.lef
  write_verilog $out/lrp_chip.v
  write_spef $out/lrp_chip.spef
}
