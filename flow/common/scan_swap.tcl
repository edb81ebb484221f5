# SCD stays open until the chains are stitched after placement. A clock gate whose SCE is tied gets the
# scan enable too, or its registers would not shift.

proc scan_swap {enable_port} {
  upvar #0 scan_twin scan_twin
  set db [ord::get_db]
  set block [[$db getChip] getBlock]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0

  # FLOPS
  # The twins have two more pins, which swapMaster refuses, so each flop is made anew under its name.
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![info exists scan_twin($name)]} continue
    set instance_name [$inst getName]
    set links {}
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && [$term getSigType] ni {POWER GROUND}} {
        lappend links [[$term getMTerm] getName] [$term getNet]
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster $scan_twin($name)] $instance_name]
    foreach {pin net} $links {
      [$twin findITerm $pin] connect $net
    }
    incr swapped
  }

  # SCAN AND TEST ENABLES
  set freed {}
  foreach inst [$block getInsts] {
    set sce [$inst findITerm SCE]
    if {$sce eq "NULL"} continue
    set net [$sce getNet]
    if {$net ne "NULL" && [$net getName] eq [$enable getName]} continue
    if {$net ne "NULL"} {
      $sce disconnect
      lappend freed $net
    }
    $sce connect $enable
    set scd [$inst findITerm SCD]
    if {$scd ne "NULL" && [$scd getNet] ne "NULL"} {
      lappend freed [$scd getNet]
      $scd disconnect
    }
  }

  # UNLOADED TIES
  set removed 0
  foreach net [lsort -unique $freed] {
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} { incr loads }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    foreach term [$net getITerms] {
      odb::dbInst_destroy [$term getInst]
      incr removed
    }
    odb::dbNet_destroy $net
  }
  puts "scan_swap: $swapped flops swapped, $removed tie cells removed"
  return $swapped
}
