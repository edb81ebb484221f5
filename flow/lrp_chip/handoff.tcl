# One corner a session: with several loaded, every timing view would get the slow corner's delays.
set ::corners [list $::env(FLOW_CORNER)]
source flow/common/setup.tcl
set level $::env(HANDOFF_LEVEL)
if {$level eq "lrp_chip"} {
  source flow/lrp_chip/settings.tcl
  source flow/lrp_chip/views.tcl
}

read_db $::env(FLOW_IN).odb
set ::clock_tree_built 1
source flow/common/timing.tcl
set out $::env(FLOW_OUT)
set views $::env(HANDOFF_VIEWS)

# TIMING VIEW
# The arcs are timed on the corner's parasitics from the sign-off run, so that the view agrees with the
# timing that sign-off judged. A net that the file misses would silently keep no wire load.
if {"lib" in $views} {
  set corner $corner_name($::env(FLOW_CORNER))
  read_spef $::env(HANDOFF_PARASITICS)/$corner.spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set block [ord::get_db_block]
  set routed_missing {}
  foreach name [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $name]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    # An open output, such as a spare's, yields a net object that maps to no database net, and no wire.
    foreach sta_net [get_nets -quiet -of_objects $pin] {
      if {[catch {sta::sta_to_db_net $sta_net} net] || $net eq "NULL"} continue
      if {[$net getWire] ne "NULL"} {
        lappend routed_missing $name
        break
      }
    }
  }
  puts "[lindex [split $annotation "\n"] 0], of which [llength $routed_missing] on routed nets"
  if {[llength $routed_missing]} {
    error "handoff: $corner.spef misses routed nets of $level at [lrange $routed_missing 0 4]"
  }
  write_timing_model -corner $::env(FLOW_CORNER) -library_name ${level}_$corner -cell_name $level \
    $out/${level}_$corner.lib
}

# CONSTRAINTS OF THE MODE
# The 150 MHz grade's constraints take the grade's name after the mode's.
if {"sdc" in $views} {
  set grade ""
  if {[info exists ::env(HANDOFF_GRADE)] && $::env(HANDOFF_GRADE) ne ""} {
    set grade _$::env(HANDOFF_GRADE)
  }
  write_sdc -no_timestamp $out/${level}_$::env(SIGNOFF_MODE)$grade.sdc
}

# ABSTRACT AND NETLIST
# Fill cells and I/O fillers carry no signal, so the netlist leaves them out. Supply pads and corners stay.
if {"layout" in $views} {
  if {$level eq "lrp_chip"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
    set physical [concat $fill_cells $io_fillers]
  } else {
    set physical $fill_cells
  }
  write_verilog -remove_cells $physical $out/$level.v
}
