read_db $::env(FLOW_IN).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FILL AREA
# The die less FILL_MARGIN at its edge, where the seal ring lies, and less the boxes that hold metal of
# their own or none: squares of FILL_CORNER at the corners, where the seal ring is bevelled, the
# instances named in FILL_HOLES and each side of the pad ring.
set die [$block getDieArea]
set margin [expr {round($::env(FILL_MARGIN) * $dbu)}]
lassign [list [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] \
  [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]] x1 y1 x2 y2
set area [list $x1 $y1 $x2 $y2]

set holes {}
set corner [expr {round($::env(FILL_CORNER) * $dbu)}]
if {$corner > 0} {
  lappend holes [list $x1 $y1 [expr {$x1 + $corner}] [expr {$y1 + $corner}]] \
    [list [expr {$x2 - $corner}] $y1 $x2 [expr {$y1 + $corner}]] \
    [list $x1 [expr {$y2 - $corner}] [expr {$x1 + $corner}] $y2] \
    [list [expr {$x2 - $corner}] [expr {$y2 - $corner}] $x2 $y2]
}
foreach name $::env(FILL_HOLES) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "fill: no instance $name"
  }
  set box [$inst getBBox]
  lappend holes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set sides {}
foreach inst [$block getInsts] {
  if {![string match PAD* [[$inst getMaster] getType]]} continue
  set box [$inst getBBox]
  set gaps [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
  if {[dict exists $sides $side]} {
    lassign [dict get $sides $side] left bottom right top
    dict set sides $side [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
      [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
  } else {
    dict set sides $side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
lappend holes {*}[dict values $sides]
puts "fill: [llength $holes] boxes kept free ([dict size $sides] pad ring sides)"

# The area less the holes, as rectangles in columns. Neighbouring rectangles keep FILL_GAP apart, so
# that fill from two of them never comes closer than its own spacing.
proc free_rectangles {area holes gap} {
  lassign $area x1 y1 x2 y2
  set edges [list $x1 $x2]
  foreach hole $holes {
    foreach x [list [lindex $hole 0] [lindex $hole 2]] {
      if {$x > $x1 && $x < $x2} {
        lappend edges $x
      }
    }
  }
  set edges [lsort -integer -unique $edges]
  set pieces {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach hole $holes {
      lassign $hole hx1 hy1 hx2 hy2
      if {$hx1 <= $left && $hx2 >= $right && $hy2 > $y1 && $hy1 < $y2} {
        lappend spans [list [expr {max($hy1, $y1)}] [expr {min($hy2, $y2)}]]
      }
    }
    set bottom $y1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$low > $bottom} {
        lappend pieces [list $left $bottom $right $low]
      }
      set bottom [expr {max($bottom, $high)}]
    }
    if {$bottom < $y2} {
      lappend pieces [list $left $bottom $right $y2]
    }
  }
  set half [expr {$gap / 2}]
  set result {}
  foreach piece $pieces {
    lassign $piece px1 py1 px2 py2
    set px1 [expr {$px1 == $x1 ? $px1 : $px1 + $half}]
    set py1 [expr {$py1 == $y1 ? $py1 : $py1 + $half}]
    set px2 [expr {$px2 == $x2 ? $px2 : $px2 - $half}]
    set py2 [expr {$py2 == $y2 ? $py2 : $py2 - $half}]
    if {$px2 > $px1 && $py2 > $py1} {
      lappend result [list $px1 $py1 $px2 $py2]
    }
  }
  return $result
}

# METAL FILL
set started [clock milliseconds]
set gap [expr {round($::env(FILL_GAP) * $dbu)}]
set pieces [free_rectangles $area $holes $gap]
foreach rules $::env(FILL_RULES) {
  foreach piece $pieces {
    density_fill -rules $rules -area [lmap value $piece { expr {double($value) / $dbu} }]
  }
}

# PAD RING
# The router's fill leaves the pad ring empty. The I/O fillers carry no metal on the layers that
# FILL_RING_TILES names, and nothing is routed over them there, so they get plain tiles (layer, width,
# height and space in microns), kept FILL_GAP off each filler's edge.
set ring_tiles [expr {[info exists ::env(FILL_RING_TILES)] ? $::env(FILL_RING_TILES) : ""}]
set ring_layers {}
set tiles 0
foreach {name width height space} $ring_tiles {
  lappend ring_layers $name
  set layer [[[ord::get_db] getTech] findLayer $name]
  set width [expr {round($width * $dbu)}]
  set height [expr {round($height * $dbu)}]
  set space [expr {round($space * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "PAD_SPACER"} continue
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] + $gap}]} {$x + $width <= [$box xMax] - $gap} {incr x [expr {$width + $space}]} {
      for {set y [expr {[$box yMin] + $gap}]} {$y + $height <= [$box yMax] - $gap} {incr y [expr {$height + $space}]} {
        odb::dbFill_create $block 0 0 $layer $x $y [expr {$x + $width}] [expr {$y + $height}]
        incr tiles
      }
    }
  }
}
puts [format "fill: %d rectangles and %d tiles over the I/O fillers in %.1f s" [llength $pieces] $tiles \
  [expr {([clock milliseconds] - $started) / 1000.0}]]

# CHECK
# Fill in a named hole is an error, above all in the keep-out, and so is fill over the pad ring on any
# layer but those in FILL_RING_TILES.
set named [lrange $holes 0 end-[dict size $sides]]
set total [expr {double([$die dx]) * [$die dy]}]
set filled {}
set intruders 0
foreach fill [$block getFills] {
  set box [$fill getRect]
  set layer [[$fill getTechLayer] getName]
  dict incr filled $layer [expr {[$box dx] * [$box dy]}]
  foreach hole [expr {$layer in $ring_layers ? $named : $holes}] {
    lassign $hole hx1 hy1 hx2 hy2
    if {[$box xMin] < $hx2 && [$box xMax] > $hx1 && [$box yMin] < $hy2 && [$box yMax] > $hy1} {
      incr intruders
    }
  }
}
dict for {layer sum} $filled {
  puts [format "fill: %-10s %6.2f%% of the die" $layer [expr {100.0 * $sum / $total}]]
}
if {$intruders} {
  error "fill: $intruders fill shapes in the boxes that must stay free"
}

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
write_verilog $::env(FLOW_OUT).v
