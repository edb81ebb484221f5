# Scan on the chip's own flops. Chain i enters at the TS_D[i] pad, runs through a band of core flops and
# leaves into u_lanes scan_in[i]; the partition's segment and the test multiplexer bring it out at RES_D[i].
# The RES_CLK_DIV domain (the divider and the RES pad registers) stays out of the chains, because its clock
# would follow the shifted data.

proc pad_core_net {block port} {
  set pad [$block findInst u_pad_$port]
  foreach term [$pad getITerms] {
    if {[[$term getMTerm] getName] in {p2c c2p}} {
      return [$term getNet]
    }
  }
  error "scan: pad u_pad_$port has no core net"
}

proc divided_registers {} {
  set names {}
  foreach cell [all_registers -cells -clock RES_CLK_DIV] {
    lappend names [get_full_name $cell]
  }
  foreach cell [get_fanin -to [get_pins u_core/u_result_port/u_clock_buffer/u_cell/A] -only_cells -levels 1] {
    lappend names [get_full_name $cell]
  }
  return $names
}

# The scan twin has two more pins, which swapMaster refuses (ODB-0045), so each flop is rebuilt under its
# own name with its connections carried over.
proc scan_swap_chip {enable_port} {
  upvar #0 scan_twin scan_twin
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [pad_core_net $block $enable_port]
  set skipped [divided_registers]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![info exists scan_twin($name)]} continue
    # the database keeps the netlist's escapes, which the timer's names lack
    if {[string map {\\ {}} [$inst getName]] in $skipped} {
      incr kept
      continue
    }
    set full [$inst getName]
    set nets {}
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL"} {
        lappend nets [[$term getMTerm] getName] [$term getNet]
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster $scan_twin($name)] $full]
    foreach {pin net} $nets {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped, $kept divided-clock flops left plain"
  return $swapped
}

# Flops are cut into bands from south to north, one band to a chain in the order of the scan-in pads from
# south to north. In a band the TS_CLK flops come first, next to the pad, then SCLK and CLK, each walked
# west to east, so the chain ends near the partition's south edge. In test modes the domains take CLK
# through clock muxes of their own, so where a chain changes domain a lockup latch, open while the
# launching clock is low, holds the bit for half a cycle.
proc scan_stitch_chip {chains} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set lanes [$block findInst u_lanes]
  set rank {TS_CLK 0 SCLK 1 CLK 2}

  # FLOPS BY DOMAIN AND PLACE
  set domain {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    dict set domain [get_full_name [get_cells -of_objects $pin]] [lindex $clocks 0]
  }
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [[$inst findITerm SCD] getNet] ne "NULL"} continue
    if {[string match spare_* [$inst getName]]} continue
    set clock [dict get $domain [string map {\\ {}} [$inst getName]]]
    if {![dict exists $rank $clock]} {
      error "scan: [$inst getName] is clocked by $clock, which no chain takes"
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [dict get $rank $clock]]
  }
  # The first flop of chain i is the one that captures TS_D[i] in function, so that the scan-in path is
  # timed against TS_CLK in every mode, as the functional input is. A CLK flop there would hold a
  # TS_CLK-to-CLK crossing bound in the functional mode against the hold delay of the test modes.
  set heads {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set head ""
    foreach term [[pad_core_net $block TS_D_$chain] getITerms] {
      if {[[$term getMTerm] getName] eq "D" && [[$term getInst] findITerm SCD] ne "NULL"} {
        set head [$term getInst]
      }
    }
    if {$head eq "" || [dict get $domain [string map {\\ {}} [$head getName]]] ne "TS_CLK"} {
      error "scan: no TS_CLK flop captures TS_D\[$chain\]"
    }
    lappend heads $head
  }
  set flops [lsearch -all -inline -not -regexp $flops [join [lmap head $heads { string cat ^ $head " " }] |]]
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]
  set head_rank [dict get $rank TS_CLK]

  set enable [pad_core_net $block SCAN_EN]
  set latch [$db findMaster sg13g2_dllrq_1]
  set tie [$db findMaster sg13g2_tiehi]
  set lengths {}
  set lockups 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set band [lsort -integer -index 3 [lsort -integer -index 1 $band]]

    # LINKS
    set previous [pad_core_net $block TS_D_$chain]
    set previous_rank -1
    set previous_inst NULL
    set head [lindex $heads $chain]
    set box [$head getBBox]
    set band [linsert $band 0 [list $head [$box xMin] [$box yMin] $head_rank]]
    foreach flop $band {
      lassign $flop inst x y rank
      if {$previous_rank >= 0 && $rank != $previous_rank} {
        set name "scan_lockup_${chain}_$lockups"
        set lockup [odb::dbInst_create $block $latch $name]
        set high [odb::dbInst_create $block $tie "${name}_tie"]
        foreach part [list $lockup $high] {
          $part setLocation {*}[$previous_inst getLocation]
          $part setPlacementStatus PLACED
        }
        set tie_net [odb::dbNet_create $block "${name}_high"]
        [$high findITerm L_HI] connect $tie_net
        [$lockup findITerm RESET_B] connect $tie_net
        [$lockup findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
        [$lockup findITerm D] connect $previous
        set previous [odb::dbNet_create $block "${name}_q"]
        [$lockup findITerm Q] connect $previous
        incr lockups
      }
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      set previous [$q getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $previous
      }
      set previous_rank $rank
      set previous_inst $inst
    }

    # HAND OVER TO THE PARTITION
    # The chain enters the partition through an AND with the scan enable, so that in function its scan
    # input stays at 0, as in the RTL, and the netlist compares with it pin for pin.
    set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] "scan_gate_$chain"]
    $gate setLocation {*}[$previous_inst getLocation]
    $gate setPlacementStatus PLACED
    set gated [odb::dbNet_create $block "scan_gated_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $enable
    [$gate findITerm X] connect $gated
    set scan_in [$lanes findITerm "scan_in\[$chain\]"]
    set old [$scan_in getNet]
    $scan_in disconnect
    $scan_in connect $gated
    if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
      set driver [[lindex [$old getITerms] 0] getInst]
      if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
      }
    }
    lappend lengths [llength $band]
  }
  puts "scan: [expr {$total + $chains}] flops in $chains chains of [lsort -integer -unique $lengths], $lockups lockup latches"
  return $lengths
}
