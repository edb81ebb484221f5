# The scan flops are cut into as many vertical stripes as there are chains, of equal counts, so lengths
# differ by one flop at most. Each chain runs up the left half of its stripe and back down the right
# half, so both of its ends lie at the south edge, and chains take the stripes in the order of their
# scan-in pins along that edge.

proc scan_stitch {in_ports out_ports} {
  set block [[[ord::get_db] getChip] getBlock]
  set count [llength $in_ports]

  # FLOPS BY PLACE
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]

  # CHAINS BY PIN PLACE
  set order {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set box [[$block findBTerm [lindex $in_ports $chain]] getBBox]
    lappend order [list $chain [$box xMin]]
  }
  set order [lsort -integer -index 1 $order]

  set lengths {}
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set chain [lindex $order $stripe 0]
    set first [expr {$stripe * $total / $count}]
    set last [expr {($stripe + 1) * $total / $count - 1}]
    set members [lrange $flops $first $last]
    set half [expr {[llength $members] / 2}]
    set up [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $members $half end]]

    # LINKS
    set previous [[$block findBTerm [lindex $in_ports $chain]] getNet]
    foreach flop [concat $up $down] {
      set inst [lindex $flop 0]
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      set previous [$q getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $previous
      }
    }

    # SCAN OUT
    set port [$block findBTerm [lindex $out_ports $chain]]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old ne "NULL"} {
      foreach term [$old getITerms] {
        if {[$term isOutputSignal] && [string match sg13g2_tie* [[[$term getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$term getInst]
        }
      }
      if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
        odb::dbNet_destroy $old
      }
    }
    lappend lengths [llength $members]
  }
  puts "scan_stitch: $total flops in $count chains of [lsort -integer -unique $lengths]"
  return $lengths
}
