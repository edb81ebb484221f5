# Utilization counts standard cells and macros over the core less the keep-out. The partition counts with
# its own cells, from its routed DEF. Pads, bond pads and the monitor in the keep-out are left out.
proc partition_cell_area {block master} {
  set dbu [$block getDbUnitsPerMicron]
  set db [ord::get_db]
  set area 0.0
  set inside 0
  set file [open $::env(LANES_DEF)]
  while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set inside 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {!$inside || ![regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} continue
    if {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} continue
    set cell [$db findMaster $name]
    set area [expr {$area + double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
  }
  close $file
  return $area
}

proc placeable_area {block} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] || [$master getType] in {COVER PAD_SPACER} || [$master getName] eq "lrp_ptmon"} continue
    if {[$master getName] eq "lrp_lanes"} {
      set area [expr {$area + [partition_cell_area $block $master]}]
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}
