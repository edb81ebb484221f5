# Timing of the nets that a metal-only ECO changed: the worst setup and hold path through each changed
# net, in one mode at one corner, on the ECO'd chip database with the corner parasitics of the ECO's own
# sign-off run. A net held constant by a tie cell carries no path, and is listed as such, as is one whose
# loads the mode holds constant. For a clock net the worst paths launched by the registers that it clocks
# are given.
#
# Settings of the environment: SIGNOFF_MODE, FLOW_CORNER (slow or fast), FLOW_SDC, FLOW_IN (the ECO'd
# database, without .odb), ECO_NETS (the list of changed nets), TIMING_PARASITICS (the sign-off run's
# parasitics folder), TIMING_OUT (a table of tab-separated lines). Lines that start with PASS or FAIL
# give the verdict; a net that is missing, or a changed net that is neither timed nor constant, fails.
# ECO_ASYNC_INPUTS (optional) names asynchronous input ports that the constraints bound by set_max_delay
# alone, such as RST_N into its synchronizers' first flops: a net whose setup path starts at one of them
# and that has no hold path is listed as having no hold relation, and does not fail.
set mode $::env(SIGNOFF_MODE)
set corner $::env(FLOW_CORNER)
set ::corners [list $corner]
source flow/common/setup.tcl
source flow/lrp_chip/settings.tcl
source flow/lrp_chip/views.tcl
set spef $::env(TIMING_PARASITICS)/$corner_name($corner).spef
foreach file [list $::env(FLOW_IN).odb $spef $::env(FLOW_SDC) $::env(ECO_NETS)] {
  if {![file readable $file]} {
    puts "FAIL eco_timing $mode $corner: cannot read $file"
    exit 1
  }
}
read_db $::env(FLOW_IN).odb
set ::clock_tree_built 1
source flow/common/timing.tcl
read_spef $spef

set names {}
set list [open $::env(ECO_NETS)]
while {[gets $list name] >= 0} {
  if {$name ne ""} {
    lappend names $name
  }
}
close $list
if {![llength $names]} {
  puts "FAIL eco_timing $mode $corner: no changed net in $::env(ECO_NETS)"
  exit 1
}

# A net whose loads all have constant outputs in this mode, such as the logic behind a gate that the
# mode's case analysis holds, carries no path and no hazard. For a clock net, the registers that it clocks
# must drive only such nets.
proc blocked {net} {
  set outputs 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[sta::pin_direction $pin] ne "input"} continue
    foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      if {[sta::pin_sim_logic_value $output] ni {0 1}} {
        return 0
      }
      incr outputs
    }
  }
  return [expr {$outputs > 0}]
}

proc clock_blocked {clock_pins} {
  foreach pin $clock_pins {
    foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $output]
      if {[sta::pin_sim_logic_value $output] ni {0 1} && ($net eq "" || ![blocked $net])} {
        return 0
      }
    }
  }
  return 1
}

set async_inputs {}
if {[info exists ::env(ECO_ASYNC_INPUTS)]} {
  set async_inputs $::env(ECO_ASYNC_INPUTS)
}
foreach port $async_inputs {
  if {[get_ports -quiet $port] eq ""} {
    puts "FAIL eco_timing $mode $corner: no input port $port"
    exit 1
  }
}

set table [open $::env(TIMING_OUT) w]
set failed 0
set timed 0
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts "FAIL eco_timing $mode $corner: no net $name"
    set failed 1
    continue
  }
  set pins [get_pins -quiet -of_objects $net]
  if {![llength $pins]} {
    puts "FAIL eco_timing $mode $corner: net $name has no pin"
    set failed 1
    continue
  }
  # A net whose every pin holds a constant, such as a tie cell's or a spare island's tie-low net
  set constant 1
  foreach pin $pins {
    if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
      set constant 0
    }
  }
  # A clock net carries no data path through it: its paths are those launched by the registers it
  # clocks, and its latency is in their slack.
  set clock_pins {}
  foreach pin $pins {
    if {[get_property $pin is_clock] && [sta::pin_direction $pin] eq "input"} {
      lappend clock_pins $pin
    }
  }
  set setup_start ""
  foreach delay {max min} {
    set check [dict get {max setup min hold} $delay]
    if {[llength $clock_pins]} {
      set paths [find_timing_paths -from $clock_pins -path_delay $delay -group_path_count 1 -sort_by_slack]
      set check clock_$check
    } else {
      set paths [find_timing_paths -through $net -path_delay $delay -group_path_count 1 -sort_by_slack]
    }
    if {[llength $paths]} {
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      puts $table [join [list $mode $corner $name $check [format %.3f $slack] $start $end] \t]
      puts [format "eco_timing %s %s %s %s %+.3f ns %s -> %s" $mode $corner $name $check $slack $start $end]
      incr timed
      if {$delay eq "max"} {
        set setup_start $start
      }
      if {$slack < 0} {
        set failed 1
      }
    } elseif {$constant} {
      puts $table [join [list $mode $corner $name $check constant - -] \t]
      puts "eco_timing $mode $corner $name $check: constant, no path"
    } elseif {$delay eq "min" && ![llength $clock_pins] && $setup_start in $async_inputs} {
      puts $table [join [list $mode $corner $name $check async $setup_start -] \t]
      puts "eco_timing $mode $corner $name $check: from asynchronous input $setup_start, bound by set_max_delay alone, no hold relation"
    } elseif {[llength $clock_pins] ? [clock_blocked $clock_pins] : [blocked $net]} {
      puts $table [join [list $mode $corner $name $check blocked - -] \t]
      puts "eco_timing $mode $corner $name $check: every load held constant in this mode, no path"
    } else {
      # A changed net that carries a signal but no constrained path would pass untimed
      puts $table [join [list $mode $corner $name $check none - -] \t]
      puts "FAIL eco_timing $mode $corner $name $check: no constrained path and not constant"
      set failed 1
    }
  }
}
# RECOVERY AND REMOVAL
# The asynchronous reset pins that the changed nets reach, those on the change's own nets (named eco_*)
# and all of them, each group checked together
proc reset_pins {names} {
  set pins {}
  foreach name $names {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
      if {[sta::pin_direction $pin] eq "input" && [get_property $pin lib_pin_name] in {RESET_B SET_B}} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

foreach {group group_names} [list new_reset_pins [lsearch -all -inline $names eco_*] reset_pins $names] {
  set pins [reset_pins $group_names]
  if {![llength $pins]} continue
  foreach delay {max min} {
    set check [dict get {max recovery min removal} $delay]
    set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      puts $table [join [list $mode $corner $group $check [format %.3f $slack] $start $end] \t]
      puts [format "eco_timing %s %s %s (%d) %s %+.3f ns %s -> %s" $mode $corner $group [llength $pins] $check \
        $slack $start $end]
      if {$slack < 0} {
        set failed 1
      }
    } else {
      puts $table [join [list $mode $corner $group $check none - -] \t]
      puts "eco_timing $mode $corner $group ([llength $pins]) $check: no path (the mode holds the reset)"
    }
  }
}
# THROUGH RESET ARCS
# A changed reset net also reaches logic through its flops' reset-to-output arcs, which the timer leaves
# out unless asked. With them on, the paths launched by the change's own registers (those that drive a
# net named eco_*) are timed through them. Paths from the reset synchronizer are left out: its release
# never drives a reset-to-output arc, which acts only as the reset asserts.
# ECO_RESET_HELD (optional) names registers of the change whose clear asserts only while RST_N holds
# every other register in reset, such as the last stage of a clocked reset: their paths count only at
# the inputs of the cells named in ECO_RESET_HELD_TO, whose contents outlive the reset, and their worst
# path to any other endpoint is listed without a verdict. A path to those cells must exist in the modes
# of ECO_RESET_HELD_MODES (func by default); in the others a bypass may hold the clear off.
set held_names {}
set held_modes func
if {[info exists ::env(ECO_RESET_HELD_MODES)]} {
  set held_modes $::env(ECO_RESET_HELD_MODES)
}
if {[info exists ::env(ECO_RESET_HELD)]} {
  set held_names $::env(ECO_RESET_HELD)
}
set held_to {}
if {[llength $held_names]} {
  foreach name $::env(ECO_RESET_HELD_TO) {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
      puts "FAIL eco_timing $mode $corner: no instance $name"
      exit 1
    }
    lappend held_to {*}[get_pins -of_objects $cell -filter "direction == input"]
  }
}
set launch_pins {}
set held_pins {}
foreach name [lsearch -all -inline $names eco_*] {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
    if {[sta::pin_direction $pin] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
      if {[get_full_name $cell] in $held_names} {
        lappend held_pins $clock_pin
      } else {
        lappend launch_pins $clock_pin
      }
    }
  }
}
foreach name $held_names {
  if {[get_cells -quiet $name] eq ""} {
    puts "FAIL eco_timing $mode $corner: no instance $name"
    exit 1
  }
}

# group, launch pins, endpoints (empty for any), whether a negative slack fails; named endpoints that no
# path reaches fail too
proc reset_arc_rows {group from to judged} {
  global mode corner table failed
  foreach delay {max min} {
    set check [dict get {max setup min hold} $delay]
    if {[llength $to]} {
      set paths [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1 -sort_by_slack]
    } else {
      set paths [find_timing_paths -from $from -path_delay $delay -group_path_count 1 -sort_by_slack]
    }
    if {[llength $paths]} {
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      puts $table [join [list $mode $corner $group $check [format %.3f $slack] $start $end] \t]
      puts [format "eco_timing %s %s %s %s %+.3f ns %s -> %s%s" $mode $corner $group $check $slack $start $end \
        [expr {$judged ? "" : " (the rest of the chip is held in reset then; not judged)"}]]
      if {$judged && $slack < 0} {
        set failed 1
      }
    } else {
      puts $table [join [list $mode $corner $group $check none - -] \t]
      if {$judged && [llength $to] && $mode in $::held_modes} {
        puts "FAIL eco_timing $mode $corner $group $check: no path from the change's registers to [llength $to] pins"
        set failed 1
      } else {
        puts "eco_timing $mode $corner $group $check: no path from the change's registers"
      }
    }
  }
}

set ::sta_preset_clear_arcs_enabled 1
if {[llength $launch_pins]} {
  reset_arc_rows reset_arcs $launch_pins {} 1
}
if {[llength $held_pins]} {
  reset_arc_rows reset_arcs_held $held_pins $held_to 1
  reset_arc_rows reset_arcs_held_elsewhere $held_pins {} 0
}
set ::sta_preset_clear_arcs_enabled 0

close $table
if {$failed} {
  puts "FAIL eco_timing $mode $corner: see $::env(TIMING_OUT)"
  exit 1
}
puts "PASS eco_timing $mode $corner: [llength $names] changed nets, $timed paths timed, none negative"
