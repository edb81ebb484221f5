source flow/common/setup.tcl
if {[info exists ::env(ECO_VIEWS)]} {
  source $::env(ECO_VIEWS)
}

read_def $::env(FLOW_IN).def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

set nets {}
set list [open $::env(ECO_NETS)]
while {[gets $list name] >= 0} {
  lappend nets [$block findNet $name]
}
close $list

# RULES BY LAYER
# A window is refilled on its own layer only, so each layer gets a rules file of its own.
set layer_rules {}
foreach name [exec python3 -c {import json, sys; print(" ".join(json.load(open(sys.argv[1]))["layers"]))} \
    $::env(FILL_RULES)] {
  set path $::env(FLOW_OUT)_fill_$name.json
  exec python3 -c {import json, sys; rules = json.load(open(sys.argv[1])); \
    json.dump({"layers": {sys.argv[2]: rules["layers"][sys.argv[2]]}}, open(sys.argv[3], "w"))} \
    $::env(FILL_RULES) $name $path
  dict set layer_rules $name $path
}

# WINDOWS
# Each shape of a changed net, grown by FILL_WINDOW on its own layer (both metals of a via), is a window,
# and windows of one layer that come within FILL_GAP of each other are joined into their bounding box.
# Every fill shape that touches a window goes, and the window less FILL_GAP at its edge is filled
# again, so the new tiles keep that distance from the fill that stays and from other windows' tiles.
set grow [expr {round($::env(FILL_WINDOW) * $dbu)}]
set gap [expr {round($::env(FILL_GAP) * $dbu)}]
set boxes {}
foreach net $nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set box [list [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] \
      [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [[$shape getVia] getTechVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer $layers {
      if {[dict exists $layer_rules $layer]} {
        dict lappend boxes $layer $box
      }
    }
  }
}

proc near {a b gap} {
  expr {[lindex $a 0] - $gap < [lindex $b 2] && [lindex $b 0] - $gap < [lindex $a 2] &&
        [lindex $a 1] - $gap < [lindex $b 3] && [lindex $b 1] - $gap < [lindex $a 3]}
}

set windows {}
dict for {layer list} $boxes {
  set joined 1
  while {$joined} {
    set joined 0
    set result {}
    foreach box $list {
      set index 0
      set merged 0
      foreach other $result {
        if {[near $box $other $gap]} {
          lset result $index [list [expr {min([lindex $box 0], [lindex $other 0])}] \
            [expr {min([lindex $box 1], [lindex $other 1])}] [expr {max([lindex $box 2], [lindex $other 2])}] \
            [expr {max([lindex $box 3], [lindex $other 3])}]]
          set merged 1
          set joined 1
          break
        }
        incr index
      }
      if {!$merged} {
        lappend result $box
      }
    }
    set list $result
  }
  foreach box $list {
    lappend windows [list $layer {*}$box]
  }
}

# FILL IN THE WINDOWS
set bin [expr {20 * $dbu}]
foreach fill [$block getFills] {
  set box [$fill getRect]
  dict lappend bins [[$fill getTechLayer] getName],[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] $fill
}
set started [clock milliseconds]
set removed 0
set before [llength [$block getFills]]
foreach window $windows {
  lassign $window layer x1 y1 x2 y2
  for {set column [expr {$x1 / $bin - 1}]} {$column <= $x2 / $bin} {incr column} {
    for {set row [expr {$y1 / $bin - 1}]} {$row <= $y2 / $bin} {incr row} {
      if {![dict exists $bins $layer,$column,$row]} continue
      set kept {}
      foreach fill [dict get $bins $layer,$column,$row] {
        set box [$fill getRect]
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
          odb::dbFill_destroy $fill
          incr removed
        } else {
          lappend kept $fill
        }
      }
      dict set bins $layer,$column,$row $kept
    }
  }
}
foreach window $windows {
  lassign $window layer x1 y1 x2 y2
  set area [lmap value [list [expr {$x1 + $gap}] [expr {$y1 + $gap}] [expr {$x2 - $gap}] [expr {$y2 - $gap}]] {
    expr {double($value) / $dbu}
  }]
  if {[lindex $area 2] > [lindex $area 0] && [lindex $area 3] > [lindex $area 1]} {
    density_fill -rules [dict get $layer_rules $layer] -area $area
  }
}
set after [llength [$block getFills]]
puts [format "eco_refill: %d windows on %d nets, %d of %d fill shapes removed, %d added, %.1f s" \
  [llength $windows] [llength $nets] $removed $before [expr {$after - $before + $removed}] \
  [expr {([clock milliseconds] - $started) / 1000.0}]]

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
write_verilog $::env(FLOW_OUT).v
