# Pads sit in bond order on each side with equal gaps, whole microns wide so that I/O fillers close them.
# The analog pads stand over the monitor's pins instead. Bond pads go outside the cells.

make_fake_io_site -name IOLibSite -width 1 -height $corner_side
make_fake_io_site -name IOLibCSite -width $corner_side -height $corner_side
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $pad_ring_offset

set ring_start [expr {$pad_ring_offset + $corner_side}]
set ring_length [expr {$die_side - 2 * $ring_start}]

# pad position along its side from the monitor pin that it serves, in die coordinates
proc analog_position {block port} {
  upvar #0 pad_pitch pad_pitch
  set dbu [$block getDbUnitsPerMicron]
  set pin [[$block findInst u_ptmon] findITerm $port]
  set box [$pin getBBox]
  expr {round(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $pad_pitch / 2)}
}

foreach side {west east south north} row {IO_WEST IO_EAST IO_SOUTH IO_NORTH} {
  set pads [set pads_$side]

  # analog pads first, the rest spread over what is left west of them
  set fixed {}
  set free_pads {}
  foreach pad $pads {
    if {[string match MON_* $pad]} {
      dict set fixed $pad [analog_position $block $pad]
    } else {
      lappend free_pads $pad
    }
  }
  set span $ring_length
  if {[dict size $fixed]} {
    set span [expr {[tcl::mathfunc::min {*}[dict values $fixed]] - $ring_start}]
  }
  set used [side_length $block $free_pads]
  set gap [expr {floor(($span - $used) / ([llength $free_pads] + 1))}]
  if {$gap < 0} {
    error "pad ring: $side side is [expr {$used - $span}] um too long"
  }

  set at [expr {$ring_start + $gap}]
  foreach pad $free_pads {
    set inst [$block findInst u_pad_$pad]
    set spaced [expr {[[$inst getMaster] getName] in $spaced_pads}]
    set at [expr {$at + $spaced * $spacer_width}]
    place_pad -row $row -location $at u_pad_$pad
    set at [expr {$at + $pad_pitch + $spaced * $spacer_width + $gap}]
  }
  dict for {pad position} $fixed {
    place_pad -row $row -location $position u_pad_$pad
  }
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond $bond_pad u_pad_* -offset [list [expr {($pad_pitch - 70.0) / 2}] -70.0]
remove_io_rows
place_io_terminals u_pad_*/pad -allow_non_top_layer

# PORT PINS
# The supply ports keep their pins on the bond pads' TopMetal2. Each signal port gets one pin, on the
# Metal5 strip of its pad's own pin, as signals stay on Metal5 and below.
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach port [$block getBTerms] {
  if {[$port getSigType] ne "SIGNAL"} continue
  set pad_pin ""
  foreach term [[$port getNet] getITerms] {
    if {[[$term getMTerm] getName] eq "pad" && [[[$term getInst] getMaster] isPad]} {
      set pad_pin $term
    }
  }
  if {$pad_pin eq ""} {
    error "pad ring: port [$port getName] reaches no pad"
  }
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  set strip ""
  foreach mpin [[$pad_pin getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $metal5} {
        set strip [$box getBox]
      }
    }
  }
  set transform [[$pad_pin getInst] getTransform]
  $transform apply $strip
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin $metal5 [$strip xMin] [$strip yMin] [$strip xMax] [$strip yMax]
  $pin setPlacementStatus FIRM
}
