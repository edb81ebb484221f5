proc masters_like {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "macros: no instance of $pattern"
  }
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# centre of the named pins of an instance's master, relative to its origin, in microns
proc pin_centre {inst pattern} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {![string match $pattern [$mterm getName]]} continue
    set box [$mterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

# snap to the site and row grid of the core
proc snap {value origin step} {
  expr {$origin + $step * round(($value - $origin) / $step)}
}

proc place_at {inst x y orient} {
  upvar #0 core_x0 core_x0 core_y0 core_y0 row_height row_height site_width site_width
  set x [snap $x $core_x0 $site_width]
  set y [snap $y $core_y0 $row_height]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  return [list $x $y]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set row [lindex [$block getRows] 0]
set row_height [expr {double([[$row getSite] getHeight]) / $dbu}]
set site_width [expr {double([[$row getSite] getWidth]) / $dbu}]

# MONITOR
set monitor [masters_like $block lrp_ptmon]
set keepout [list [expr {$core_x1 - $keepout_side}] [expr {$core_y1 - $keepout_side}] $core_x1 $core_y1]
place_macro -macro_name [$monitor getName] -location [lrange $keepout 0 1] -orientation R0 -exact
$monitor setPlacementStatus FIRM

# SCORE BANKS
# Two rows under the core's north edge, west of the keep-out. The upper row is R0 and the lower row MX,
# so all pins face the channel between them.
set score [masters_like $block RM_IHPSG13_1P_512x32*]
lassign [size_of [lindex $score 0]] score_w score_h
set score_x [expr {[lindex $keepout 0] - $channel - 2 * $score_w - $channel}]
set score_y [expr {$core_y1 - 2 * $score_h - $pin_channel}]
foreach inst $score column {0 1 0 1} level {0 0 1 1} {
  set x [expr {$score_x + $column * ($score_w + $channel)}]
  set y [expr {$level ? $core_y1 - $score_h : $score_y}]
  place_at $inst $x $y [expr {$level ? "R0" : "MX"}]
}

# LANE PARTITION
# East of the middle, leaving a strip for the result port at the east pads, and one channel under the
# score banks.
set lanes [masters_like $block lrp_lanes]
lassign [size_of $lanes] lanes_w lanes_h
set lanes_x [expr {$core_x1 - $east_strip - $lanes_w}]
set lanes_y [expr {$score_y - $channel - $lanes_h}]
lassign [place_at $lanes $lanes_x $lanes_y R0] lanes_x lanes_y

# TIMESTAMP BANKS
# A 2 x 2 group west of the partition, centred on its broadcast pins, with pins facing the channel that
# holds the bank output registers and the broadcast select.
set banks [masters_like $block $timestamp_sram]
lassign [size_of [lindex $banks 0]] bank_w bank_h
lassign [pin_centre $lanes bc_*] - broadcast_y
set group_x [expr {$lanes_x - $channel - 2 * $bank_w - $channel}]
set group_y [expr {$lanes_y + $broadcast_y - $bank_h - $pin_channel / 2}]
if {$group_x < $core_x0 + $west_strip} {
  error "macros: timestamp banks reach into the west strip at $group_x"
}
foreach inst $banks column {0 1 0 1} level {0 0 1 1} {
  set x [expr {$group_x + $column * ($bank_w + $channel)}]
  set y [expr {$group_y + $level * ($bank_h + $pin_channel)}]
  place_at $inst $x $y [expr {$level ? "R0" : "MX"}]
}

# WEIGHT SRAM
# Under the partition's table pins, turned so that its pins face them
set weight [masters_like $block RM_IHPSG13_1P_256x16*]
lassign [size_of $weight] weight_w weight_h
lassign [pin_centre $lanes wt_*] table_x -
place_at $weight [expr {$lanes_x + $table_x - $weight_w / 2}] [expr {$lanes_y - $channel - $weight_h}] MX

# ROWS AND CHANNELS
# Row pieces narrower than a channel are dropped, since they would hold cells that no strap reaches.
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo -row_min_width $channel
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($v) / $dbu} }]
  }
}

# Channels up to twice the minimum width between two macros get a soft blockage, so that global placement
# leaves them to the wires and buffers. Wider channels, such as those between bank rows, take logic.
set limit [expr {2 * $channel}]
set channels 0
foreach a $macros {
  foreach b $macros {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    if {$bx0 >= $ax1 && $bx0 - $ax1 <= $limit && min($ay1, $by1) > max($ay0, $by0)} {
      create_blockage -region [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]] -soft
      incr channels
    }
    if {$by0 >= $ay1 && $by0 - $ay1 <= $limit && min($ax1, $bx1) > max($ax0, $bx0)} {
      create_blockage -region [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0] -soft
      incr channels
    }
  }
}
puts "macros: [llength $macros] placed, $channels channels blocked softly"
