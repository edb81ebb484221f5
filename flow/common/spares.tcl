# ISLAND CONTENTS
# Cells of one island from west to east, as kind and master. The name prefix spare_ is how an ECO finds them.
set spare_kinds {
  flop       sg13g2_sdfrbpq_1
  nand       sg13g2_nand2_1
  nor        sg13g2_nor2_1
  inverter_a sg13g2_inv_1
  tie_low    sg13g2_tielo
  tie_high   sg13g2_tiehi
  inverter_b sg13g2_inv_1
  mux        sg13g2_mux2_1
  and_or     sg13g2_a21o_1
  buffer     sg13g2_buf_4
}

proc spare_overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc spare_grown {box margin} {
  list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# Strips of the core in front of the pads whose names match, reaching depth microns in and along the
# pads' span, as boxes in database units
proc spare_pad_strips {patterns depth} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set reach [expr {round($depth * $dbu)}]
  foreach inst [$block getInsts] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set matched 1
      }
    }
    if {!$matched} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x >= [$core xMax]} {
      lappend strips(east) $y
    } elseif {$x <= [$core xMin]} {
      lappend strips(west) $y
    } elseif {$y >= [$core yMax]} {
      lappend strips(north) $x
    } else {
      lappend strips(south) $x
    }
  }
  if {![array exists strips]} {
    error "spares: no pad matches $patterns"
  }
  set boxes {}
  foreach side [array names strips] {
    set low [expr {[tcl::mathfunc::min {*}$strips($side)] - $reach}]
    set high [expr {[tcl::mathfunc::max {*}$strips($side)] + $reach}]
    switch $side {
      east  { lappend boxes [list [expr {[$core xMax] - $reach}] $low [$core xMax] $high] }
      west  { lappend boxes [list [$core xMin] $low [expr {[$core xMin] + $reach}] $high] }
      north { lappend boxes [list $low [expr {[$core yMax] - $reach}] $high [$core yMax]] }
      south { lappend boxes [list $low [$core yMin] $high [expr {[$core yMin] + $reach}]] }
    }
  }
  return $boxes
}

# Islands on a grid over the core. Pitch and offset are {x y} in microns from the core's south-west
# corner, and with stagger set every other grid row is shifted by half a pitch. An island keeps the
# clearance from every macro and blockage and stays out of the given boxes. A grid point takes the nearest
# legal place within half a pitch, so points on a macro's edge move off it and those deep inside get none.
# Every row point that is then farther than reach microns from an island's centre gets one more, inside a
# soft blockage only where no place outside reaches it. Returns the number of islands.
proc spare_islands {pitch offset stagger clearance clear_boxes reach} {
  upvar #0 spare_kinds spare_kinds
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  # ISLAND WIDTH
  set width 0
  foreach {kind name} $spare_kinds {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    set masters($kind) $master
    incr width [$master getWidth]
  }

  # OBSTACLES
  set margin [expr {round($clearance * $dbu)}]
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set hard $clear_boxes
  set blocks {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [spare_grown [$inst getBBox] 0]
      set box [spare_grown [$inst getBBox] $margin]
    } else {
      set box [spare_grown [$inst getBBox] 0]
    }
    if {[spare_overlaps $box $core_box]} {
      lappend hard $box
    }
  }
  set soft {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      lappend soft [spare_grown [$blockage getBBox] $margin]
    } else {
      lappend hard [spare_grown [$blockage getBBox] $margin]
    }
  }

  # ROWS
  set rows {}
  foreach row [$block getRows] {
    set site [$row getSite]
    if {[$site getClass] ne "CORE"} continue
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$site getWidth] [$box dy] [$row getOrient]]
  }
  if {![llength $rows]} {
    error "spares: the block has no standard-cell rows"
  }

  # GRID
  set pitch_x [expr {round([lindex $pitch 0] * $dbu)}]
  set pitch_y [expr {round([lindex $pitch 1] * $dbu)}]
  set places {}
  set taken {}
  set line 0
  for {set y [expr {[$core yMin] + round([lindex $offset 1] * $dbu)}]} {$y < [$core yMax]} {incr y $pitch_y} {
    set shift [expr {$stagger && $line % 2 ? $pitch_x / 2 : 0}]
    for {set x [expr {[$core xMin] + round([lindex $offset 0] * $dbu) + $shift}]} {$x < [$core xMax]} {incr x $pitch_x} {
      set place [spare_nearest_place $rows $width $x $y [expr {$pitch_x / 2}] [expr {$pitch_y / 2}] \
        [concat $hard $soft $taken]]
      if {$place ne ""} {
        lappend places $place
        lappend taken [lindex $place 3]
      }
    }
    incr line
  }

  # COVERAGE
  # The rows are sampled every 10 um along their middle, so a cell centre lies within 5 um of a point.
  set limit [expr {($reach - 5.0) * $dbu}]
  set step [expr {10 * $dbu}]
  set points {}
  foreach row $rows {
    lassign $row row_y row_x0 row_x1 - height
    set y [expr {$row_y + $height / 2}]
    for {set x [expr {$row_x0 + $step / 2}]} {$x < $row_x1} {incr x $step} {
      set inside 0
      foreach box $blocks {
        if {[spare_overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $box]} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend points $x $y
      }
    }
  }
  set nearest {}
  foreach {x y} $points {
    set best 1e12
    foreach place $places {
      lassign [spare_centre $place] island_x island_y
      set best [expr {min($best, hypot($x - $island_x, $y - $island_y))}]
    }
    lappend nearest $best
  }
  set added 0
  set unreached 0
  set index 0
  foreach {x y} $points {
    if {[lindex $nearest $index] > $limit} {
      # aimed at the middle of the points still out of reach round this one
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach {other_x other_y} $points distance $nearest {
        if {$distance > $limit && hypot($other_x - $x, $other_y - $y) <= $limit} {
          set sum_x [expr {$sum_x + $other_x}]
          set sum_y [expr {$sum_y + $other_y}]
          incr count
        }
      }
      set aim_x [expr {round($sum_x / $count)}]
      set aim_y [expr {round($sum_y / $count)}]
      set place ""
      foreach obstacles [list [concat $hard $soft $taken] [concat $hard $taken]] {
        foreach {target_x target_y} [list $aim_x $aim_y $x $y] {
          set place [spare_nearest_place $rows $width $target_x $target_y $limit $limit $obstacles]
          if {$place ne ""} {
            lassign [spare_centre $place] island_x island_y
            if {hypot($x - $island_x, $y - $island_y) <= $limit} break
            set place ""
          }
        }
        if {$place ne ""} break
      }
      if {$place eq ""} {
        incr unreached
      } else {
        lappend places $place
        lappend taken [lindex $place 3]
        incr added
        lassign [spare_centre $place] island_x island_y
        set updated {}
        foreach {other_x other_y} $points distance $nearest {
          lappend updated [expr {min($distance, hypot($other_x - $island_x, $other_y - $island_y))}]
        }
        set nearest $updated
      }
    }
    incr index
  }
  puts "spares: [expr {[llength $places] - $added}] islands on the grid, $added added for reach,\
    $unreached row points out of reach"

  # CELLS AND TIE NETS
  # Islands are numbered row by row from the south, each row from the west.
  set places [lsort -integer -index 1 [lsort -integer -index 0 $places]]
  set island 0
  foreach place $places {
    lassign $place left bottom orient
    set prefix [format "spare_%03d" $island]
    set high [odb::dbNet_create $block ${prefix}_high]
    set low [odb::dbNet_create $block ${prefix}_low]
    set x $left
    foreach {kind name} $spare_kinds {
      set inst [odb::dbInst_create $block $masters($kind) ${prefix}_$kind]
      $inst setOrient $orient
      $inst setLocation $x $bottom
      # The database has no FIXED status. FIRM is what the DEF writes as FIXED.
      $inst setPlacementStatus FIRM
      incr x [$masters($kind) getWidth]
      foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} {
          $term connect $low
        } elseif {$kind eq "tie_low"} {
          $term connect $low
        } elseif {$kind eq "tie_high"} {
          $term connect $high
        }
      }
      $inst setDoNotTouch 1
    }
    $high setDoNotTouch 1
    $low setDoNotTouch 1
    incr island
  }
  return $island
}

proc spare_centre {place} {
  lassign [lindex $place 3] x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}

# The legal place nearest to x y, within reach_x and reach_y, as {left bottom orient box}, or an empty
# string. Places are tried in steps of eight sites outwards from the point in every row within reach.
proc spare_nearest_place {rows width x y reach_x reach_y obstacles} {
  set best ""
  foreach row $rows {
    lassign $row row_y row_x0 row_x1 site_width height orient
    set dy [expr {abs($row_y + $height / 2 - $y)}]
    if {$dy > $reach_y} continue
    set start [expr {$row_x0 + $site_width * round(($x - $width / 2 - $row_x0) / double($site_width))}]
    set step [expr {8 * $site_width}]
    set found 0
    for {set move 0} {$move <= $reach_x && !$found} {incr move $step} {
      if {$best ne "" && hypot($move, $dy) >= [lindex $best 0]} break
      foreach left [list [expr {$start - $move}] [expr {$start + $move}]] {
        if {$left < $row_x0 || $left + $width > $row_x1} continue
        set box [list $left $row_y [expr {$left + $width}] [expr {$row_y + $height}]]
        set free 1
        foreach obstacle $obstacles {
          if {[spare_overlaps $box $obstacle]} {
            set free 0
            break
          }
        }
        if {!$free} continue
        set found 1
        set cost [expr {hypot($move, $dy)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $left $row_y $orient $box]
        }
        break
      }
    }
  }
  if {$best eq ""} {
    return ""
  }
  lrange $best 1 4
}

# Distance from each placed logic cell's centre to the nearest island's centre. Returns the number of
# cells, the worst distance in microns and the cell at it.
proc spare_distances {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # ISLAND CENTRES
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> number]} continue
    set box [$inst getBBox]
    lappend edges_x($number) [$box xMin] [$box xMax]
    lappend edges_y($number) [$box yMin] [$box yMax]
  }
  if {![array exists edges_x]} {
    error "spares: the block has no islands"
  }
  set islands {}
  foreach number [array names edges_x] {
    lappend islands \
      [expr {([tcl::mathfunc::min {*}$edges_x($number)] + [tcl::mathfunc::max {*}$edges_x($number)]) / 2.0}] \
      [expr {([tcl::mathfunc::min {*}$edges_y($number)] + [tcl::mathfunc::max {*}$edges_y($number)]) / 2.0}]
  }

  # LOGIC CELLS
  set worst 0.0
  set worst_name ""
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    if {[string match spare_* [$inst getName]] || [string match sg13g2_fill* [$master getName]] ||
        [string match sg13g2_decap* [$master getName]]} continue
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest ""
    foreach {island_x island_y} $islands {
      set distance [expr {hypot($x - $island_x, $y - $island_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    incr cells
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name [$inst getName]
    }
  }
  list $cells [expr {$worst / $dbu}] $worst_name
}
