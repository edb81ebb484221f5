set check_name flat_timing
source scripts/flat_design.tcl
if {$::clock_tree_built} {
  puts "clocks propagated through the chip's tree and the partition's"
} else {
  puts "the chip has no clock tree at this stage, so every clock is ideal, in the partition too"
}

proc worst_slack {delay args} {
  set slack ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
      set ::worst_path($delay) "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    }
  }
  return $slack
}

# The partition's boundary is its hierarchical pins.
set boundary [get_pins u_lanes/*]
set failures 0
foreach {name delay through} [list setup max {} hold min {} boundary_setup max $boundary boundary_hold min $boundary] {
  set options {}
  if {$through ne ""} {
    set options [list -through $through]
  }
  set slack [worst_slack $delay {*}$options]
  if {$slack eq ""} {
    puts "FAIL flat_timing $grade $name $corner: no path found"
    incr failures
    continue
  }
  set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
  if {$slack < 0} {
    incr failures
  }
  puts [format "%s flat_timing %s %-14s %-4s WNS %7.3f ns  %s" $verdict $grade $name $corner $slack \
    $::worst_path($delay)]
}
exit [expr {$failures > 0}]
