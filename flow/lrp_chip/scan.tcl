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
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![info exists scan_twin($name)] || [$inst getName] in $skipped} continue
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
  puts "scan: $swapped flops swapped, [llength $skipped] divided-clock flops left plain"
  return $swapped
}

# Flops are cut into bands from south to north, one band to a chain in the order of the scan-in pads from
# south to north. Each band is walked west to east and ends near the partition's south edge.
proc scan_stitch_chip {chains} {
  set block [ord::get_db_block]
  set lanes [$block findInst u_lanes]
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [[$inst findITerm SCD] getNet] ne "NULL"} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set previous [pad_core_net $block TS_D_$chain]
    foreach flop [lsort -integer -index 1 $band] {
      set inst [lindex $flop 0]
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      set previous [$q getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $previous
      }
    }

    # HAND OVER TO THE PARTITION
    set scan_in [$lanes findITerm "scan_in\[$chain\]"]
    set old [$scan_in getNet]
    $scan_in disconnect
    $scan_in connect $previous
    if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
      set tie [[lindex [$old getITerms] 0] getInst]
      if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
      }
    }
    lappend lengths [llength $band]
  }
  puts "scan: $total flops in $chains chains of [lsort -integer -unique $lengths]"
  return $lengths
}
