set check_name clock_insertion
source scripts/flat_design.tcl
set limit $::env(CHECK_LIMIT)
set_propagated_clock [all_clocks]
set failures 0
if {!$::clock_tree_built} {
  puts "the chip has no clock tree at this stage: its clock nets are timed unbuffered"
}

# Latency of the rising source edge, with the late derate, at every register, latch and SRAM clock pin.
# The divided clock counts from the CLK pad, through the divider.
foreach clock {CLK TS_CLK SCLK RES_CLK_DIV} {
  # all_registers ignores case analysis at the clock muxes, so the pin's own clocks decide.
  set pins {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set clocks [lmap item [get_property $pin clocks] { get_name $item }]
    if {$clocks eq [list $clock]} {
      lappend pins $pin
    } elseif {$clock in $clocks} {
      puts "FAIL clock_insertion $grade $clock: [get_full_name $pin] also takes [lsearch -all -inline -not $clocks $clock]"
      incr failures
    }
  }
  if {![llength $pins]} {
    puts "FAIL clock_insertion $grade $clock: no clock pins found"
    incr failures
    continue
  }
  set latest -1
  set earliest ""
  set counts {registers 0 sram 0 partition 0}
  foreach pin $pins {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      puts "FAIL clock_insertion $grade $clock: no arrival at $name"
      incr failures
      continue
    }
    if {[string match u_lanes/* $name]} {
      dict incr counts partition
    } elseif {[string match RM_IHPSG13* [get_property [get_property $pin instance] ref_name]]} {
      dict incr counts sram
    } else {
      dict incr counts registers
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin $name
    }
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  set verdict [expr {$latest <= $limit ? "PASS" : "FAIL"}]
  if {$latest > $limit} {
    incr failures
  }
  puts [format "%s clock_insertion %s %-11s %s %.3f ns (limit %.2f, earliest %.3f) at %s" $verdict $grade $clock $corner \
    $latest $limit $earliest $latest_pin]
  puts "  sinks: [dict get $counts registers] chip registers and latches, [dict get $counts sram] SRAM clock pins,\
    [dict get $counts partition] partition registers"
}
exit [expr {$failures > 0}]
