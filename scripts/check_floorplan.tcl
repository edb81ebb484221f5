source flow/common/setup.tcl
source flow/lrp_chip/settings.tcl
source flow/lrp_chip/views.tcl
source flow/lrp_chip/area.tcl
read_def $::env(FLOW_IN).def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name ok detail} {
  upvar #0 failures failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

set core [$block getCoreArea]
set monitor [$block findInst u_ptmon]
set lanes [$block findInst u_lanes]

# UTILIZATION
# Spare cells of both levels are taken out of the used area and reported apart.
set spare_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr spare_cells
  }
}
set file [open $::env(LANES_DEF)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*-\s+spare_\S+\s+(\w+)\s+\+} $line -> name]} {
    set master [[ord::get_db] findMaster $name]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr spare_cells
  }
}
close $file
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set available [expr {$core_area - $keepout_side * $keepout_side}]
set used [expr {[placeable_area $block] - $spare_area}]
set utilization [expr {$used / $available}]
verdict utilization [expr {$utilization <= $utilization_target + $placement_growth}] \
  [format "%.1f%% of %.0f um2 (outline set for %.0f%%, placement may add %.0f points)" [expr {100 * $utilization}] \
    $available [expr {100 * $utilization_target}] [expr {100 * $placement_growth}]]
puts [format "     spares                 %d cells of %.0f um2 in both levels, %.2f%% of the core" $spare_cells \
  $spare_area [expr {100 * $spare_area / $available}]]

# KEEP-OUT
# The monitor fills the core's north-east corner, and nothing else reaches into it: no cell, and no wire
# or via of any net on a layer where the monitor's abstract blocks it.
set side [expr {round($keepout_side * $dbu)}]
set keepout [odb::Rect]
$keepout init [expr {[$core xMax] - $side}] [expr {[$core yMax] - $side}] [$core xMax] [$core yMax]
set box [$monitor getBBox]
verdict keepout_place [expr {[$box xMin] == [$keepout xMin] && [$box yMin] == [$keepout yMin] && \
  [$box xMax] == [$keepout xMax] && [$box yMax] == [$keepout yMax]}] \
  "u_ptmon at [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]"

set intruders {}
foreach inst [$block getInsts] {
  if {$inst ne $monitor && [overlaps [$inst getBBox] $keepout]} {
    lappend intruders [$inst getName]
  }
}
verdict keepout_cells [expr {![llength $intruders]}] "[llength $intruders] cells inside [lrange $intruders 0 4]"

set blocked {}
set transform [odb::dbTransform]
$transform setOrient [$monitor getOrient]
$transform setOffset [$monitor getLocation]
foreach obstruction [[$monitor getMaster] getObstructions] {
  set shape [odb::Rect]
  $shape init [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]
  $transform apply $shape
  lappend blocked [[$obstruction getTechLayer] getName] $shape
}
set layers_blocked [lsort -unique [dict keys $blocked]]
set routing_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set open_layers [lmap layer $routing_layers { expr {$layer in $layers_blocked ? [continue] : $layer} }]
verdict keepout_layers [expr {![llength $open_layers]}] "no obstruction on: $open_layers"

set crossings 0
foreach net [$block getNets] {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        foreach via_box [$wire getViaBoxes] {
          lappend shapes [[$via_box getTechLayer] getName] $via_box
        }
      } else {
        lappend shapes [[$wire getTechLayer] getName] $wire
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach geometry [$wire getGeometries] {
      set layer [$geometry getTechLayer]
      if {$layer ne "NULL"} {
        lappend shapes [$layer getName] $geometry
      }
    }
  }
  foreach {layer shape} $shapes {
    foreach {obstruction_layer obstruction} $blocked {
      if {$layer eq $obstruction_layer && [overlaps $shape $obstruction]} {
        incr crossings
        if {$crossings <= 3} {
          puts "  [$net getName] on $layer at [expr {[$shape xMin] / $dbu}] [expr {[$shape yMin] / $dbu}]"
        }
      }
    }
  }
}
verdict keepout_wires [expr {$crossings == 0}] "$crossings shapes on the monitor's obstructions"

# PARTITION PIN SIDES
proc edge_of {term inst} {
  set pin [$term getBBox]
  set box [$inst getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set gaps [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  lindex [lsort -integer -stride 2 -index 1 $gaps] 0
}
foreach {pattern side} {bc_* west sc_* north ph_* south wt_* south cfg_* south} {
  set wrong {}
  set count 0
  foreach term [$lanes getITerms] {
    set name [[$term getMTerm] getName]
    if {![string match $pattern $name]} continue
    incr count
    if {[edge_of $term $lanes] ne $side} {
      lappend wrong $name
    }
  }
  verdict "pins $pattern" [expr {$count > 0 && ![llength $wrong]}] \
    "$count pins, [llength $wrong] off the $side edge [lrange $wrong 0 3]"
}

# MACRO ORIENTATION
set turned {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  if {[$inst getOrient] ni {R0 MX}} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
verdict orientation [expr {$macros > 0 && ![llength $turned]}] "$macros macros, others than R0 and MX: $turned"

# SCAN CHAINS
# Each chain is followed from its TS_D pad through the scan inputs of the core's flops to the partition's
# scan_in pin, across lockup latches, the buffers that repair puts on long links and the AND with the
# scan enable in front of the partition.
proc is_buffer {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isBlock] && ![[$inst getMaster] isPad]}
}

proc scan_loads {net} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set pin [[$term getMTerm] getName]
    if {$pin eq "SCD" || [[$inst getMaster] isBlock]} {
      lappend found $term
    } elseif {[is_buffer $inst] || ($pin eq "A" && [string match scan_gate_* [$inst getName]]) ||
              ($pin eq "D" && [$inst findITerm GATE_N] ne "NULL")} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$out getNet]]
        }
      }
    }
  }
  return $found
}

set lengths {}
set broken {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[[$block findInst u_pad_TS_D_$chain] findITerm p2c] getNet]
  set length 0
  set reached 0
  while {$length <= [llength [$block getInsts]]} {
    set next NULL
    foreach term [scan_loads $net] {
      set pin [[$term getMTerm] getName]
      if {[$term getInst] eq $lanes && $pin eq "scan_in\[$chain\]"} {
        set reached 1
      }
      if {$pin eq "SCD"} {
        set next [$term getInst]
      }
    }
    if {$reached || $next eq "NULL"} break
    incr length
    set net [[$next findITerm Q] getNet]
  }
  lappend lengths $length
  if {!$reached} {
    lappend broken $chain
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict scan_chains [expr {![llength $broken] && $shortest > 0}] "lengths $lengths, not reaching u_lanes: $broken"
verdict scan_balance [expr {$longest > 0 && $longest - $shortest <= 0.1 * $longest}] \
  "longest $longest, shortest $shortest"

# ROUTING LAYERS
proc layer_range {range} {
  lassign [split $range -] low high
  list [[[[ord::get_db] getTech] findLayer $low] getRoutingLevel] [[[[ord::get_db] getTech] findLayer $high] getRoutingLevel]
}
set metal5 [[[[ord::get_db] getTech] findLayer Metal5] getRoutingLevel]
lassign [layer_range $signal_layers] low high
verdict signal_layers [expr {$low >= 1 && $high <= $metal5}] "signals on $signal_layers"
lassign [layer_range $clock_layers] low high
verdict clock_layers [expr {$low >= 1 && $high <= $metal5}] "clocks on $clock_layers"

set high_signal 0
set high_supply 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach geometry [$wire getGeometries] {
      set layer [$geometry getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        set high_signal [expr {max($high_signal, [$layer getRoutingLevel])}]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        set high_supply [expr {max($high_supply, [[$wire getTechLayer] getRoutingLevel])}]
      }
    }
  }
}
set top2 [[[[ord::get_db] getTech] findLayer TopMetal2] getRoutingLevel]
verdict signal_wires [expr {$high_signal <= $metal5}] "highest signal wire on level $high_signal"
verdict supply_top [expr {$high_supply == $top2}] "highest supply wire on level $high_supply, TopMetal2 is $top2"

if {$failures} {
  error "check_floorplan: $failures targets missed"
}
puts "check_floorplan: all targets met"
