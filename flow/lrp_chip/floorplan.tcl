source flow/common/setup.tcl
source flow/lrp_chip/settings.tcl
source flow/lrp_chip/views.tcl
source flow/lrp_chip/scan.tcl

read_verilog $::env(FLOW_NETLIST)
link_design lrp_chip
source flow/common/timing.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/lrp_chip/area.tcl

# SCAN TWINS
scan_swap_chip SCAN_EN

# OUTLINE
# The die is the pad ring's, unless the cells need a larger core at the target utilization.
proc side_length {block pads} {
  upvar #0 pad_pitch pad_pitch spaced_pads spaced_pads spacer_width spacer_width
  set length 0.0
  foreach pad $pads {
    set inst [$block findInst u_pad_$pad]
    if {$inst eq "NULL"} {
      error "floorplan: no pad instance u_pad_$pad"
    }
    set length [expr {$length + $pad_pitch}]
    if {[[$inst getMaster] getName] in $spaced_pads} {
      set length [expr {$length + 2 * $spacer_width}]
    }
  }
  return $length
}
set longest 0.0
foreach side {west east south north} {
  set longest [expr {max($longest, [side_length $block [set pads_$side]])}]
}
set core_margin [expr {$pad_ring_offset + $corner_side + $ring_gap}]
set ring_die [expr {10 * ceil(($longest + 2 * $corner_side + 2 * $pad_ring_offset) / 10)}]
set cell_area [placeable_area $block]
set needed_core [expr {sqrt($cell_area / $utilization_target + $keepout_side * $keepout_side)}]
set area_die [expr {10 * ceil(($needed_core + 2 * $core_margin) / 10)}]
if {$die_side eq ""} {
  set die_side [expr {max($ring_die, $area_die)}]
}
set core_high [expr {$die_side - $core_margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin $core_margin $core_high $core_high]
source flow/common/tracks.tcl
set core [$block getCoreArea]
set core_side [expr {double([$core dx]) / $dbu}]
puts [format "floorplan: longest pad side %.0f um, pad-limited die %.0f um, area-limited die %.0f um" \
  $longest $ring_die $area_die]
puts [format "floorplan: die %.0f um, core %.1f um from %.1f um, cell and macro area %.0f um2, utilization %.1f%%" \
  $die_side $core_side [expr {double([$core xMin]) / $dbu}] $cell_area \
  [expr {100 * $cell_area / ($core_side * $core_side - $keepout_side * $keepout_side)}]]

# SUPPLY NETS
# Pad supply pins join their nets before the pads abut, so that the ring segments take these nets.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# MACROS AND PADS
source flow/lrp_chip/macros.tcl
source flow/lrp_chip/pad_ring.tcl

# POWER
source flow/lrp_chip/pdn.tcl

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
