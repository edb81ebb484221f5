# Writes an abstract of lrp_lanes for the chip floorplan until the partition's own exists: the planned
# 720 um square, pins on the edges that face their logic, and TopMetal1 supply straps on the partition's pitch.
# tclsh flow/lrp_chip/lanes_estimate.tcl OUT.lef

source flow/lrp_lanes/settings.tcl
set side 720.0
set out [open [lindex $argv 0] w]

# the pair selects are as wide as the RTL's lane count needs
set rtl [open rtl/lrp_lanes.v]
regexp {parameter LANES = (\d+)} [read $rtl] -> lanes
close $rtl
set pair_bits [expr {int(ceil(log($lanes / 2) / log(2)))}]

# PORTS BY EDGE
set buses [list \
  left   {bc_valid 1 bc_first 1 bc_last 1 bc_shift 2 bc_period 2 bc_bin 13} \
  top    [list sc_pair $pair_bits sc_even 25 sc_odd 25] \
  bottom [list ph_write 1 ph_pair $pair_bits ph_even 52 ph_odd 52 ph_even_enable 1 ph_odd_enable 1 \
          cfg_period0 13 cfg_period1 13 cfg_period2 13 cfg_period3 13 \
          wt_write 1 wt_all 1 wt_entry 4 wt_data 16 clk 1 rst_n 1 scan_en 1 scan_in 8 scan_out 8]]
set outputs {sc_even sc_odd scan_out}

puts $out "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $out "MACRO lrp_lanes\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN lrp_lanes 0 0 ;"
puts $out "  SIZE $side BY $side ;\n  SYMMETRY X Y ;"

dict for {edge list} $buses {
  set names {}
  foreach {bus width} $list {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend names [expr {$width > 1 ? "$bus\[$bit\]" : $bus}] $bus
    }
  }
  set count [expr {[llength $names] / 2}]
  set step [expr {($side - 40.0) / $count}]
  set index 0
  foreach {name bus} $names {
    set at [expr {20.0 + ($index + 0.5) * $step}]
    set at [expr {0.48 * round($at / 0.48)}]
    switch $edge {
      left   { set at [expr {0.42 * round($at / 0.42)}]; set layer Metal3; set box [list 0 [expr {$at - 0.1}] 0.6 [expr {$at + 0.1}]] }
      top    { set layer Metal2; set box [list [expr {$at - 0.1}] [expr {$side - 0.6}] [expr {$at + 0.1}] $side] }
      bottom { set layer Metal2; set box [list [expr {$at - 0.1}] 0 [expr {$at + 0.1}] 0.6] }
    }
    set direction [expr {$bus in $outputs ? "OUTPUT" : "INPUT"}]
    puts $out "  PIN $name\n    DIRECTION $direction ;\n    USE [expr {$bus eq "clk" ? "CLOCK" : "SIGNAL"}] ;"
    puts $out "    PORT\n      LAYER $layer ;\n        RECT [join [lmap v $box { format %.3f $v }]] ;\n    END\n  END $name"
    incr index
  }
}

# SUPPLY STRAPS
foreach {net use shift} {VDD POWER 0.0 VSS GROUND 0.5} {
  puts $out "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;"
  for {set x [expr {$top1_offset + $shift * $top1_pitch}]} {$x + $top1_width < $side} {set x [expr {$x + $top1_pitch}]} {
    puts $out "    PORT\n      LAYER TopMetal1 ;\n        RECT [format "%.3f 2.000 %.3f %.3f" $x [expr {$x + $top1_width}] [expr {$side - 2.0}]] ;\n    END"
  }
  puts $out "  END $net"
}

puts $out "  OBS"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  puts $out "    LAYER $layer ;\n      RECT 1.000 1.000 [expr {$side - 1.0}] [expr {$side - 1.0}] ;"
}
puts $out "  END\nEND lrp_lanes\n\nEND LIBRARY"
close $out
