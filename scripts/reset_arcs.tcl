# Timing of the clocked weight reset's assertion into the weight SRAM. The reset asserts on a CLK edge at
# its second stage's output and clears the registers that drive the weight SRAM, whose clear-to-output
# arcs the timer leaves out unless asked. With them on, every input of the weight SRAM must settle before
# the next CLK edge's setup limit (setup) and stay until the launching edge's hold limit (hold), so that
# a reset cannot change an input inside the macro's window. One corner a session, in the functional mode,
# where the reset is not bypassed.
#
# Settings of the environment: FLOW_CORNER (slow or fast), FLOW_SDC, FLOW_IN (the chip's database, without
# .odb), TIMING_PARASITICS (the sign-off run's parasitics folder), RESET_ARCS_FROM (the second stage's
# clock pin), RESET_ARCS_MACRO (the weight SRAM's instance). Lines that start with PASS or FAIL give the
# verdict; a missing file, pin or path fails.
set corner $::env(FLOW_CORNER)
set ::corners [list $corner]
source flow/common/setup.tcl
source flow/lrp_chip/settings.tcl
source flow/lrp_chip/views.tcl
set spef $::env(TIMING_PARASITICS)/$corner_name($corner).spef
foreach file [list $::env(FLOW_IN).odb $spef $::env(FLOW_SDC)] {
  if {![file readable $file]} {
    puts "FAIL reset_arcs $corner: cannot read $file"
    exit 1
  }
}
read_db $::env(FLOW_IN).odb
set ::clock_tree_built 1
source flow/common/timing.tcl
read_spef $spef

set from [get_pins -quiet $::env(RESET_ARCS_FROM)]
if {[llength $from] != 1} {
  puts "FAIL reset_arcs $corner: [llength $from] pins named $::env(RESET_ARCS_FROM)"
  exit 1
}
set macro [get_cells -quiet $::env(RESET_ARCS_MACRO)]
if {$macro eq ""} {
  puts "FAIL reset_arcs $corner: no instance $::env(RESET_ARCS_MACRO)"
  exit 1
}
set to [get_pins -of_objects $macro -filter "direction == input"]

set ::sta_preset_clear_arcs_enabled 1
set failed 0
foreach delay {max min} {
  set check [dict get {max setup min hold} $delay]
  set paths [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts "FAIL reset_arcs $corner $check: no path from [get_full_name $from] to the inputs of [get_full_name $macro]"
    set failed 1
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set end [get_full_name [get_property $path endpoint]]
  set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
  if {$slack < 0} {
    set failed 1
  }
  puts [format "%s reset_arcs %s %s %+.3f ns %s -> %s" $verdict $corner $check $slack [get_full_name $from] $end]
  report_checks -from $from -to $to -path_delay $delay -format full -digits 3
}
exit $failed
