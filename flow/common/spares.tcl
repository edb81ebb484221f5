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

# The chip's islands. The small island holds the kinds that the fixes shown so far took and a tie cell,
# with the flop in the middle. The large island adds four cells, two at each end, so that the kinds of
# the small one stand at the same places in both.
set spare_small_kinds {
  mux        sg13g2_mux2_1
  nand       sg13g2_nand2_1
  flop       sg13g2_sdfrbpq_1
  nor        sg13g2_nor2_1
  inverter_a sg13g2_inv_1
  tie_low    sg13g2_tielo
}
set spare_large_kinds [list and_or sg13g2_a21o_1 tie_high sg13g2_tiehi {*}$spare_small_kinds \
  inverter_b sg13g2_inv_1 buffer sg13g2_buf_4]

# Kinds that every logic cell must find within the reach
set spare_reach_kinds {flop mux nand nor inverter_a}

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
    spare_island_cells $island $left $bottom $orient $spare_kinds
    incr island
  }
  return $island
}

# One island of the given kinds, abutted from left at the row's bottom. Every input goes to the island's
# tie-low net and every output but the tie cells' stays open.
proc spare_island_cells {island left bottom orient kinds} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set prefix [format "spare_%03d" $island]
  set high ""
  set low [odb::dbNet_create $block ${prefix}_low]
  set x $left
  foreach {kind name} $kinds {
    set master [$db findMaster $name]
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    $inst setOrient $orient
    $inst setLocation $x $bottom
    # The database has no FIXED status. FIRM is what the DEF writes as FIXED.
    $inst setPlacementStatus FIRM
    incr x [$master getWidth]
    foreach term [$inst getITerms] {
      set mterm [$term getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT"} {
        $term connect $low
      } elseif {$kind eq "tie_low"} {
        $term connect $low
      } elseif {$kind eq "tie_high"} {
        set high [odb::dbNet_create $block ${prefix}_high]
        $term connect $high
        $high setDoNotTouch 1
      }
    }
    $inst setDoNotTouch 1
  }
  $low setDoNotTouch 1
}

proc spare_kinds_width {kinds} {
  set db [ord::get_db]
  set width 0
  foreach {kind name} $kinds {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    incr width [$master getWidth]
  }
  return $width
}

# Logic cells of the block that a spare must reach, as a flat list of centres in database units. Fill,
# decap and antenna cells, tie cells of the spares and the spares themselves do not count.
proc spare_logic_centres {} {
  set block [ord::get_db_block]
  set centres {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    if {[string match spare_* [$inst getName]] || [string match sg13g2_fill* [$master getName]] ||
        [string match sg13g2_decap* [$master getName]]} continue
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return $centres
}

# Names of the same cells, in the same order
proc spare_logic_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    if {[string match spare_* [$inst getName]] || [string match sg13g2_fill* [$master getName]] ||
        [string match sg13g2_decap* [$master getName]]} continue
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    lappend names [$inst getName]
  }
  return $names
}

# Points that the islands must reach beside the placed logic, in database units: the core's edge in front
# of each pad whose name matches, where the clock tree script later sets cells
proc spare_later_points {patterns depth} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set inset [expr {round($depth * $dbu / 2)}]
  set points {}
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
      lappend points [expr {[$core xMax] - $inset}] $y
    } elseif {$x <= [$core xMin]} {
      lappend points [expr {[$core xMin] + $inset}] $y
    } elseif {$y >= [$core yMax]} {
      lappend points $x [expr {[$core yMax] - $inset}]
    } else {
      lappend points $x [expr {[$core yMin] + $inset}]
    }
  }
  if {![llength $points]} {
    error "spares: no pad matches $patterns"
  }
  return $points
}

# ISLANDS FROM THE PLACED LOGIC
# Islands are chosen from the legally placed logic, so that every logic cell lies within reach microns of
# a spare of each reach kind. The candidates are places in every row, step microns apart, where the small
# island keeps the clearance from macros and blockages, stays off fixed cells and other islands and out
# of the given boxes. The later points count as cells. Cells that the block's islands already reach count
# as reached, so a second call
# adds islands only where the first ones fall short, numbered after them and within the same budget.
# A greedy cover takes, in turn, the candidate that reaches the most cells not yet reached, and an island
# whose cells all lie within reach of another island is dropped again. The islands that serve the most
# cells, each counting the cells to which it is nearest, become large where the room allows: at least
# large_least of them, and more while the budget of spare cells allows. Islands added to those in place
# stay small. Returns the number of islands.
proc spare_cover {large_kinds small_kinds reach_kinds large_least budget reach step clearance clear_boxes later_points} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set large_width [spare_kinds_width $large_kinds]
  set small_width [spare_kinds_width $small_kinds]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set shift [expr {($large_width - $small_width) / 2}]
  if {$shift % $site_width} {
    error "spares: the large island's ends are no whole number of sites"
  }

  # KIND OFFSETS
  # from the small island's left edge to the centre of each reach kind
  set offsets {}
  set x 0
  foreach {kind name} $small_kinds {
    set width [[$db findMaster $name] getWidth]
    if {$kind in $reach_kinds} {
      lappend offsets [expr {$x + $width / 2}]
    }
    incr x $width
  }
  if {[llength $offsets] != [llength $reach_kinds]} {
    error "spares: the small island lacks one of $reach_kinds"
  }

  # OBSTACLES
  set margin [expr {round($clearance * $dbu)}]
  set obstacles $clear_boxes
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    if {[$master isBlock] || [$master isPad]} {
      lappend obstacles [spare_grown [$inst getBBox] $margin]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      lappend obstacles [spare_grown [$inst getBBox] 0]
    }
  }
  set soft {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      lappend soft [spare_grown [$blockage getBBox] $margin]
    } else {
      lappend obstacles [spare_grown [$blockage getBBox] $margin]
    }
  }

  # LOGIC IN BINS
  set cells [concat [spare_logic_centres] $later_points]
  set count [expr {[llength $cells] / 2}]
  if {!$count} {
    error "spares: no placed logic cell to reach"
  }
  set bin [expr {round(20 * $dbu)}]
  set index 0
  foreach {x y} $cells {
    lappend bins([expr {$x / $bin}],[expr {$y / $bin}]) $index
    incr index
  }

  # ISLANDS IN PLACE
  set limit [expr {double($reach) * $dbu}]
  set existing 0
  set first_island 0
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> island kind]} continue
    incr existing
    set first_island [expr {max($first_island, [scan $island %d] + 1)}]
    if {$kind ni $reach_kinds} continue
    set box [$inst getBBox]
    lappend spare_points($kind) [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set open [lrepeat $count 1]
  set left_open $count
  if {$existing} {
    set index 0
    foreach {x y} $cells {
      set reached 1
      foreach kind $reach_kinds {
        set near 0
        foreach {spare_x spare_y} $spare_points($kind) {
          if {abs($spare_x - $x) <= $limit && abs($spare_y - $y) <= $limit && hypot($spare_x - $x, $spare_y - $y) <= $limit} {
            set near 1
            break
          }
        }
        if {!$near} {
          set reached 0
          break
        }
      }
      if {$reached} {
        lset open $index 0
        incr left_open -1
      }
      incr index
    }
    puts "spares: the $first_island islands in place leave $left_open logic cells out of reach"
    if {!$left_open} {
      return $first_island
    }
  }

  # CANDIDATES
  set span [expr {int(ceil(($limit + $small_width) / $bin))}]
  set pitch [expr {round($step * $dbu)}]
  set candidates {}
  foreach row [$block getRows] {
    set site [$row getSite]
    if {[$site getClass] ne "CORE"} continue
    set box [$row getBBox]
    set y [expr {[$box yMin] + [$box dy] / 2}]
    for {set left [$box xMin]} {$left + $small_width <= [$box xMax]} {incr left $pitch} {
      set left [expr {[$box xMin] + $site_width * (($left - [$box xMin]) / $site_width)}]
      set small_box [list $left [$box yMin] [expr {$left + $small_width}] [$box yMax]]
      set large_box [list [expr {$left - $shift}] [$box yMin] [expr {$left + $small_width + $shift}] [$box yMax]]
      set free 1
      set roomy [expr {[lindex $large_box 0] >= [$box xMin] && [lindex $large_box 2] <= [$box xMax]}]
      foreach obstacle $obstacles {
        if {[spare_overlaps $small_box $obstacle]} {
          set free 0
          break
        }
        if {$roomy && [spare_overlaps $large_box $obstacle]} {
          set roomy 0
        }
      }
      if {!$free} continue
      set reached {}
      set bin_x [expr {($left + $small_width / 2) / $bin}]
      set bin_y [expr {$y / $bin}]
      for {set i [expr {$bin_x - $span}]} {$i <= $bin_x + $span} {incr i} {
        for {set j [expr {$bin_y - $span}]} {$j <= $bin_y + $span} {incr j} {
          if {![info exists bins($i,$j)]} continue
          foreach cell $bins($i,$j) {
            set cell_x [lindex $cells [expr {2 * $cell}]]
            set cell_y [lindex $cells [expr {2 * $cell + 1}]]
            set inside 1
            foreach offset $offsets {
              if {hypot($cell_x - $left - $offset, $cell_y - $y) > $limit} {
                set inside 0
                break
              }
            }
            if {$inside} {
              lappend reached $cell
            }
          }
        }
      }
      if {![llength $reached]} continue
      set channel 0
      foreach channel_box $soft {
        if {[spare_overlaps $small_box $channel_box]} {
          set channel 1
          break
        }
      }
      lappend candidates [list $left [$box yMin] [$row getOrient] \
        [expr {$roomy ? $large_box : $small_box}] [expr {$left + $small_width / 2}] $y $reached $channel $roomy]
    }
  }

  # GREEDY COVER
  # Gains only fall as cells are reached, so a candidate whose gain, counted again, still leads the
  # stored gains is the best one. The soft-blocked channels take an island only for cells that no place
  # outside them reaches.
  set uncovered $open
  set chosen {}
  set taken {}
  foreach channels {0 1} {
    set queue {}
    set number 0
    foreach candidate $candidates {
      if {[lindex $candidate 7] <= $channels} {
        lappend queue [list [llength [lindex $candidate 6]] $number]
      }
      incr number
    }
    set queue [lsort -integer -decreasing -index 0 $queue]
    while {$left_open && [llength $queue]} {
      lassign [lindex $queue 0] stored number
      set queue [lrange $queue 1 end]
      set candidate [lindex $candidates $number]
      set gain 0
      foreach cell [lindex $candidate 6] {
        incr gain [lindex $open $cell]
      }
      if {!$gain} continue
      if {[llength $queue] && $gain < [lindex $queue 0 0]} {
        set position [lsearch -integer -decreasing -bisect -index 0 $queue $gain]
        set queue [linsert $queue [expr {$position + 1}] [list $gain $number]]
        continue
      }
      set clash 0
      foreach box $taken {
        if {[spare_overlaps [lindex $candidate 3] $box]} {
          set clash 1
          break
        }
      }
      if {$clash} continue
      lappend chosen $number
      lappend taken [lindex $candidate 3]
      foreach cell [lindex $candidate 6] {
        if {[lindex $open $cell]} {
          lset open $cell 0
          incr left_open -1
        }
      }
    }
    if {$channels == 0} {
      puts "spares: [llength $chosen] islands outside the channels leave $left_open logic cells out of reach"
    }
  }
  if {$left_open} {
    set shown {}
    foreach {x y} $cells state $open {
      if {$state && [llength $shown] < 10} {
        lappend shown [format "(%.0f %.0f)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
    puts "spares: $left_open logic cells are out of reach of every legal island, at [join $shown]"
  }

  # REDUNDANT ISLANDS
  set times [lrepeat $count 0]
  foreach number $chosen {
    foreach cell [lindex $candidates $number 6] {
      lset times $cell [expr {[lindex $times $cell] + 1}]
    }
  }
  set ordered [lsort -command {apply {{a b} {
    upvar candidates candidates
    expr {[llength [lindex $candidates $a 6]] - [llength [lindex $candidates $b 6]]}
  }}} $chosen]
  set kept {}
  set dropped 0
  foreach number $ordered {
    set needed 0
    foreach cell [lindex $candidates $number 6] {
      if {[lindex $uncovered $cell] && [lindex $times $cell] < 2} {
        set needed 1
        break
      }
    }
    if {$needed} {
      lappend kept $number
    } else {
      foreach cell [lindex $candidates $number 6] {
        lset times $cell [expr {[lindex $times $cell] - 1}]
      }
      incr dropped
    }
  }

  # CONTENT BY CELLS SERVED
  foreach number $kept {
    set served($number) 0
  }
  foreach {x y} $cells {
    set best ""
    foreach number $kept {
      set distance [expr {hypot($x - [lindex $candidates $number 4], $y - [lindex $candidates $number 5])}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $number
      }
    }
    incr served($nearest)
  }
  set large_count [expr {[llength $large_kinds] / 2}]
  set small_count [expr {[llength $small_kinds] / 2}]
  set islands [llength $kept]
  set spares [expr {$existing + $islands * $small_count}]
  set ranked [lsort -command {apply {{a b} {
    upvar served served
    expr {$served($b) - $served($a)}
  }}} $kept]
  set large_islands {}
  foreach number $ranked {
    if {$existing} break
    if {[llength $large_islands] >= $large_least && $spares + $large_count - $small_count > $budget} break
    if {![lindex $candidates $number 8]} continue
    lappend large_islands $number
    incr spares [expr {$large_count - $small_count}]
  }
  puts "spares: $islands islands ($dropped dropped as redundant), [llength $large_islands] large and\
    [expr {$islands - [llength $large_islands]}] small, $spares cells for a budget of $budget, covering\
    $count logic cells"
  if {$spares > $budget} {
    puts "spares: the small islands alone exceed the budget"
  }

  # CELLS AND TIE NETS
  # Islands are numbered row by row from the south, each row from the west, after those in place.
  set places {}
  foreach number $kept {
    lassign [lindex $candidates $number] left bottom orient
    lappend places [list $left $bottom $orient [expr {$number in $large_islands}]]
  }
  set places [lsort -integer -index 1 [lsort -integer -index 0 $places]]
  set island $first_island
  foreach place $places {
    lassign $place left bottom orient large
    if {$large} {
      spare_island_cells $island [expr {$left - $shift}] $bottom $orient $large_kinds
    } else {
      spare_island_cells $island $left $bottom $orient $small_kinds
    }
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

# Distance from each placed logic cell's centre to the nearest spare of each reach kind, the farthest of
# them counting. Returns the number of cells, the worst distance in microns and the cell at it.
proc spare_distances {} {
  upvar #0 spare_reach_kinds reach_kinds
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # SPARES BY KIND
  foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_(\w+)$} [$inst getName] -> kind] || $kind ni $reach_kinds} continue
    set box [$inst getBBox]
    lappend points($kind) [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  foreach kind $reach_kinds {
    if {![info exists points($kind)]} {
      error "spares: the block has no spare of kind $kind"
    }
  }

  # LOGIC CELLS
  set worst 0.0
  set worst_name ""
  set cells 0
  foreach {x y} [spare_logic_centres] name [spare_logic_names] {
    set farthest 0.0
    foreach kind $reach_kinds {
      set nearest ""
      foreach {spare_x spare_y} $points($kind) {
        set distance [expr {hypot($x - $spare_x, $y - $spare_y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      set farthest [expr {max($farthest, $nearest)}]
    }
    incr cells
    if {$farthest > $worst} {
      set worst $farthest
      set worst_name $name
    }
  }
  list $cells [expr {$worst / $dbu}] $worst_name
}
