# FLOW_IN names the database without its suffix; a DEF must lie beside it. The session exits 1 after
# listing every failure.

source flow/common/setup.tcl
source flow/lrp_lanes/settings.tcl
read_db $::env(FLOW_IN).odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failures {}

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set width [expr {[$die dx] / double($micron)}]
set height [expr {[$die dy] / double($micron)}]
if {$width != $die_side || $height != $die_side} {
  lappend failures "die is $width x $height um, not $die_side um square"
}
set core [$block getCoreArea]
# Spare cells are counted apart, so that the utilization is that of the design's own cells.
set cell_area 0.0
set spare_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} continue
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_cells
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {$cell_area / ([$core dx] * [$core dy] / double($micron * $micron))}]
if {$utilization > 0.75} {
  lappend failures [format "utilization %.1f%% is above 75%%" [expr {100 * $utilization}]]
}

# PIN EDGES
proc edge_of {bterm die} {
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  return inside
}
foreach {edge patterns} [list left $pins_west top $pins_north bottom $pins_south \
    $pins_clock_edge $pins_clock $pins_scan_edge {scan_*}] {
  set ports [get_ports $patterns]
  if {![llength $ports]} {
    lappend failures "no port matches $patterns"
  }
  foreach port $ports {
    set bterm [$block findBTerm [get_name $port]]
    set actual [edge_of $bterm $die]
    if {$actual ne $edge} {
      lappend failures "port [get_name $port] is on the $actual edge, not $edge"
    }
  }
}

# SCAN CHAINS
# Each chain is followed from its scan-in port to a flop's SCD, from that flop's Q to the next SCD, and
# so on to its scan-out port. Repair may put buffers or inverter pairs on the way; an odd number of
# inversions between two flops is a fault.
proc scan_loads {net {inverted 0}} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set pin [[$term getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst $inverted]
    } elseif {[regexp {^sg13g2_(buf|dlygate|inv)_} $master -> kind]} {
      set next [expr {$kind eq "inv" ? !$inverted : $inverted}]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$out getNet] $next]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName] $inverted]
    }
  }
  return $found
}

# Spare flops stay off the chains.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} { incr scan_flops }
}
set lengths {}
set seen [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end ""
  while {1} {
    set loads [lsearch -all -inline -index 0 [scan_loads $net] flop]
    set ports [lsearch -all -inline -index 0 [scan_loads $net] port]
    if {[llength $loads] == 1 && ![llength $ports]} {
      set inst [lindex $loads 0 1]
      if {[lindex $loads 0 2]} {
        lappend failures "chain $chain inverts on its way into [$inst getName]"
      }
      if {[dict exists $seen [$inst getName]]} {
        lappend failures "chain $chain meets [$inst getName] a second time"
        break
      }
      dict set seen [$inst getName] $chain
      incr length
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} {
        lappend failures "chain $chain stops at [$inst getName], whose Q is open"
        break
      }
    } elseif {![llength $loads] && [llength $ports] == 1} {
      set end [lindex $ports 0 1]
      break
    } else {
      lappend failures "chain $chain forks or stops after $length flops"
      break
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend failures "chain $chain ends at '$end', not scan_out\[$chain\]"
  }
  lappend lengths $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {[dict size $seen] != $scan_flops} {
  lappend failures "[expr {$scan_flops - [dict size $seen]}] of $scan_flops scan flops are on no chain"
}
if {$shortest == 0 || $longest > 1.1 * $shortest} {
  lappend failures "chain lengths $lengths differ by more than 10%"
}

# ROUTING LAYERS
# Read from the DEF beside the database: its regular nets hold the signal wires.
set high 0
if {[file exists $::env(FLOW_IN).def]} {
  set channel [open $::env(FLOW_IN).def]
  set section ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^(SPECIALNETS|NETS|END) } $line -> word]} {
      set section $word
    } elseif {$section eq "NETS" && [regexp {\m(TopMetal1|TopMetal2)\M} $line]} {
      incr high
    }
  }
  close $channel
} else {
  lappend failures "no DEF beside the database, so the routing layers cannot be checked"
}
if {$high} {
  lappend failures "$high wire segments of signal nets lie above Metal5"
}

# VERDICT
puts [format "floorplan check: die %.0f um, utilization %.1f%%, %d flops in chains of %s" \
  $width [expr {100 * $utilization}] [dict size $seen] [lsort -integer -unique $lengths]]
puts [format "floorplan check: %d spare cells of %.0f um2, %.2f%% of the core" $spare_cells $spare_area \
  [expr {100 * $spare_area / ([$core dx] * [$core dy] / double($micron * $micron))}]]
foreach failure $failures {
  puts "floorplan check failed: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "floorplan check passed"
