set check_name clock_trees
source scripts/flat_design.tcl
set_propagated_clock [all_clocks]
set limit $::env(CHECK_LIMIT)
set failures 0

proc arrival {pin edge} {
  set value [get_property $pin arrival_${edge}_rise]
  if {![string is double -strict $value]} {
    puts "FAIL clock_trees: no $edge arrival at [get_full_name $pin]"
    incr ::failures
    return ""
  }
  return $value
}

# Earliest and latest sink both take the late derate, so that the spread is the tree's and not the OCV's.
proc spread {pins} {
  set values {}
  foreach pin $pins {
    set value [arrival $pin max]
    if {$value ne ""} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return {"" ""}
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc figure {value {offset 0.0}} {
  if {$value eq ""} {
    return -
  }
  return [format %.3f [expr {$value - $offset}]]
}

# PARTITION PIN
# The partition's clk pin is hierarchical in the flat design, so its arrival is taken at the cells
# inside that the pin's net reaches first.
set partition_inputs [get_pins -of_objects [get_nets u_lanes/clk] -filter "direction == input"]
set partition_late [lindex [spread $partition_inputs] 1]

# LIBERTY VIEW OF THE PARTITION TREE
# The view's max_clock_tree_path is read from its table at the slew that the chip's tree gives the pin.
set view_latency ""
if {[info exists ::env(CHECK_LANES_LIB)]} {
  if {![file readable $::env(CHECK_LANES_LIB)]} {
    puts "FAIL clock_trees: cannot read $::env(CHECK_LANES_LIB)"
    exit 1
  }
  set file [open $::env(CHECK_LANES_LIB)]
  set text [read $file]
  close $file
  set found [regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*.\s*values\("([^"]+)"\)} $text -> template values]
  if {$found} {
    set found [regexp -indices "lu_table_template\\s*\\($template\\)" $text at]
    set found [expr {$found && [regexp -start [lindex $at 0] {index_1\("([^"]+)"\)} $text -> index]}]
  }
  if {$found} {
    set slews [split $index ,]
    set latencies [split $values ,]
    set slew [get_property [lindex $partition_inputs 0] slew_max_rise]
    set view_latency [lindex $latencies end]
    for {set i 1} {$i < [llength $slews]} {incr i} {
      if {$slew <= [lindex $slews $i] || $i == [llength $slews] - 1} {
        set low [lindex $slews [expr {$i - 1}]]
        set high [lindex $slews $i]
        set share [expr {($slew - $low) / ($high - $low)}]
        set view_latency [expr {[lindex $latencies [expr {$i - 1}]] + $share * ([lindex $latencies $i] - [lindex $latencies [expr {$i - 1}]])}]
        break
      }
    }
  } else {
    puts "FAIL clock_trees: no max_clock_tree_path in $::env(CHECK_LANES_LIB)"
    incr failures
  }
}

# TREES BY CLOCK
# Sinks are taken as the insertion check takes them, by the clocks that reach each pin. The root ends
# at the test-mode clock mux where a clock has one, and at the divider's buffer for RES_CLK_DIV.
set table [open $::env(CHECK_OUT)/clock_trees_$corner.tsv w]
puts $table [join {clock corner pad root chip_registers chip_srams partition_pin partition_tree partition_view latest margin} \t]
array set source_pad {CLK CLK TS_CLK TS_CLK SCLK SCLK RES_CLK_DIV CLK}
foreach clock {CLK TS_CLK SCLK RES_CLK_DIV} {
  set registers {}
  set srams {}
  set partition {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set clocks [lmap item [get_property $pin clocks] { get_name $item }]
    if {$clocks ne [list $clock]} {
      continue
    }
    set name [get_full_name $pin]
    if {[string match u_lanes/* $name]} {
      lappend partition $pin
    } elseif {[string match RM_IHPSG13* [get_property [get_property $pin instance] ref_name]]} {
      lappend srams $pin
    } else {
      lappend registers $pin
    }
  }
  set pad [arrival [get_pins u_pad_$source_pad($clock)/p2c] max]

  set root ""
  if {$clock eq "RES_CLK_DIV"} {
    set root [arrival [get_pins u_core/u_result_port/u_clock_buffer/u_cell/X] max]
  } elseif {$clock ne "CLK"} {
    foreach mux [get_cells -hier *clock_mux/u_cell] {
      foreach pin [get_pins -of_objects $mux -filter "direction == input"] {
        if {[lmap item [get_property $pin clocks] { get_name $item }] eq [list $clock]} {
          set root [arrival $pin max]
        }
      }
    }
  }

  set row [list $clock $corner [figure $pad]]
  lappend row [expr {$root eq "" ? "-" : [figure $root $pad]}]
  set latest $pad
  foreach group [list $registers $srams] {
    if {[llength $group]} {
      lassign [spread $group] early late
      lappend row "[figure $early $pad] to [figure $late $pad]"
      set latest [expr {max($latest, $late)}]
    } else {
      lappend row -
    }
  }
  if {[llength $partition]} {
    lassign [spread $partition] early late
    lappend row [figure $partition_late $pad] "[figure $early $partition_late] to [figure $late $partition_late]" \
      [figure $view_latency]
    set latest [expr {max($latest, $late)}]
  } else {
    lappend row - - -
  }
  lappend row [figure $latest] [figure [expr {$limit - $latest}]]
  puts $table [join $row \t]
  puts [format "%-11s %s: pad %s, root %s, chip registers %s, SRAMs %s, partition pin %s, partition tree %s (view %s), latest %s, margin %s" \
    {*}$row]
  puts "  sinks: [llength $registers] chip registers and latches, [llength $srams] SRAM clock pins, [llength $partition] partition registers"
}

# FORWARDED RES_CLK
# RES_CLK leaves through the RES pads' 16 mA output cell, whose delay into the board's 10 pF is most of it.
set pad [arrival [get_pins u_pad_CLK/p2c] max]
set out [get_pins u_pad_RES_CLK/pad]
set late [arrival $out max]
set early [arrival $out min]
puts [format "RES_CLK     %s: CLK port to the RES_CLK pin %s ns early, %s ns late, CLK pad %s" $corner \
  [figure $early] [figure $late] [figure $pad]]
puts $table [join [list RES_CLK $corner [figure $pad] - - - - - - [figure $late] -] \t]
close $table

if {$failures} {
  puts "FAIL clock_trees $corner: $failures figures missing"
  exit 1
}
puts "clock_trees $corner: measured"
