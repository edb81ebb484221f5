source flow/common/setup.tcl
source flow/lrp_chip/settings.tcl
source flow/lrp_chip/views.tcl

read_db $::env(FLOW_IN).odb
source flow/common/timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

# SCLK ROOT DELAY
# The board changes SPI_MOSI and SPI_CS_N 18 ns after SCLK falls, and they are taken on the next rising
# edge, so the input pad and the logic would have 2 ns less the setup uncertainty. A chain of delay cells
# between the SCLK pad and its clock mux moves every SPI register's edge later by that much. MISO, launched
# on the same tree, has about 14 ns to spare, and the test modes take CLK on the mux's other input.
set pad [$block findInst u_pad_SCLK]
set driver_net [[$pad findITerm p2c] getNet]
set loads {}
foreach term [$driver_net getITerms] {
  if {[$term isInputSignal]} {
    lappend loads $term
  }
}
set pad_box [$pad getBBox]
set core [$block getCoreArea]
set x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
set previous $driver_net
for {set i 0} {$i < [llength $sclk_delay_cells]} {incr i} {
  set cell [odb::dbInst_create $block [$db findMaster [lindex $sclk_delay_cells $i]] "sclk_delay_$i"]
  set output [odb::dbNet_create $block "sclk_delayed_$i"]
  [$cell findITerm A] connect $previous
  [$cell findITerm X] connect $output
  $cell setLocation $x [$core yMin]
  $cell setPlacementStatus PLACED
  set previous $output
}
foreach term $loads {
  $term disconnect
  $term connect $previous
}
foreach cell [get_cells -quiet sclk_delay_*] {
  set_dont_touch $cell
}
detailed_placement

# RES_CLK_DIV TREE
# The divided clock has 18 registers and leaves the chip as RES_CLK. The tree builder would delay it to
# match the CLK tree behind the divider and leave the pad on its root, so the data at the RES pads would
# trail RES_CLK by that tree as well. It gets one level of buffers by hand instead: one for each group of
# at most 8 registers, and one for the pad beside the group nearest the pad, so that clock and data leave
# for the pads from the same place and level.

# groups of {term x y} split at the widest gap along their longer side
proc split_sinks {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $sinks]} {incr i} {
    set gap [expr {[lindex $sinks $i $axis] - [lindex $sinks [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  concat [split_sinks [lrange $sinks 0 [expr {$cut - 1}]] $size] [split_sinks [lrange $sinks $cut end] $size]
}

proc centre {group} {
  set xs [lmap sink $group { lindex $sink 1 }]
  set ys [lmap sink $group { lindex $sink 2 }]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

set divider_buffer [$block findInst u_core/u_result_port/u_clock_buffer/u_cell]
$divider_buffer swapMaster [$db findMaster sg13g2_buf_16]
set divided_net [[$divider_buffer findITerm X] getNet]
set sinks {}
foreach term [$divided_net getITerms] {
  if {![$term isInputSignal]} continue
  if {[[$term getInst] getName] eq "u_pad_RES_CLK"} {
    set pad_term $term
    continue
  }
  set box [[$term getInst] getBBox]
  lappend sinks [list $term [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set groups [split_sinks $sinks 8]

set pad_box [[$pad_term getInst] getBBox]
set nearest ""
foreach group $groups {
  lassign [centre $group] x y
  set distance [expr {abs($x - [$pad_box xMin]) + abs($y - [$pad_box yMin])}]
  if {$nearest eq "" || $distance < $nearest} {
    set nearest $distance
    set pad_place [list $x $y]
  }
}
lappend groups [list [list $pad_term {*}$pad_place]]

set index 0
foreach group $groups {
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] "res_clk_div_leaf_$index"]
  set net [odb::dbNet_create $block "res_clk_div_$index"]
  [$buffer findITerm A] connect $divided_net
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}[centre $group]
  $buffer setPlacementStatus PLACED
  foreach sink $group {
    set term [lindex $sink 0]
    $term disconnect
    $term connect $net
  }
  set_dont_touch [get_cells "res_clk_div_leaf_$index"]
  incr index
}
puts "cts: RES_CLK_DIV leaves of [lmap group $groups { llength $group }] sinks"

# RES PAD PATHS
# Each RES data bit passes the test multiplexer behind its pad register, so RES_CLK passes a multiplexer
# of the same kind, with the clock on both inputs, to keep data and clock within 1.0 ns of each other at
# the pads. Repair is kept off these nets: with both corners loaded it times the forwarded clock at one
# corner against the data at the other, and padded the data with delay cells.
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

# nets from a pad back to its register or the partition, through the cells between
proc pad_path {net} {
  set nets [list $net]
  set driver [driver_of $net]
  if {$driver eq "NULL" || [$driver findITerm CLK] ne "NULL" || [[$driver getMaster] isBlock]} {
    return $nets
  }
  foreach term [$driver getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getName] ne "S" && [$term getNet] ne "NULL"} {
      lappend nets {*}[pad_path [$term getNet]]
    }
  }
  return $nets
}

set held {}
set data_mux NULL
foreach inst [$block getInsts] {
  if {[string match {u_pad_RES_D_*} [$inst getName]] || [$inst getName] eq "u_pad_RES_VLD"} {
    set pad_net [[$inst findITerm c2p] getNet]
    lappend held {*}[pad_path $pad_net]
    set driver [driver_of $pad_net]
    if {[$driver findITerm S] ne "NULL"} {
      set data_mux $driver
    }
  }
}
if {$data_mux eq "NULL"} {
  error "cts: no test multiplexer in front of a RES data pad"
}
set clock_mux [odb::dbInst_create $block [$data_mux getMaster] res_clk_match]
set clock_leaf [$pad_term getNet]
set matched [odb::dbNet_create $block res_clk_matched]
$pad_term disconnect
$pad_term connect $matched
[$clock_mux findITerm A0] connect $clock_leaf
[$clock_mux findITerm A1] connect $clock_leaf
[$clock_mux findITerm S] connect [[$data_mux findITerm S] getNet]
[$clock_mux findITerm X] connect $matched
$clock_mux setLocation {*}[lindex $pad_place 0] [lindex $pad_place 1]
$clock_mux setPlacementStatus PLACED
$clock_mux setDoNotTouch 1
lappend held $clock_leaf $matched
foreach net $held {
  $net setDoNotTouch 1
}
detailed_placement

# TREES
# One tree for each net that drives registers: the CLK pad and the TS_CLK and SCLK clock muxes. From the
# CLK pad alone the builder would take the registers behind the muxes and the divider into the CLK tree.
# The Liberty fan-out limit of 8 binds the clock nets too, so leaf clusters hold 8 sinks at most. The
# partition's Liberty gives the latency of its own tree, which the CLK tree ends early to match.
set roots {}
foreach pin {u_pad_CLK/p2c u_core/u_ts_clock_mux/u_cell/X u_core/u_spi_clock_mux/u_cell/X} {
  lappend roots [get_name [get_nets -of_objects [get_pins $pin]]]
}
clock_tree_synthesis -clk_nets $roots -root_buf sg13g2_buf_16 -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance
set_propagated_clock [all_clocks]

# TEST CLOCK FEED
# In test modes the TS_CLK and SCLK domains take CLK at their muxes. Taken at the leaves of the CLK tree,
# as the builder leaves them, those registers would be clocked a whole tree later than the CLK pad, and
# every test input with its minimum delay of 0 would need that much delay. The muxes take CLK from the
# tree's first level instead.
set clock_root [[[$block findInst u_pad_CLK] findITerm p2c] getNet]
set first_level NULL
foreach term [$clock_root getITerms] {
  if {[$term isInputSignal]} {
    set first_level [[[$term getInst] findITerm X] getNet]
  }
}
foreach mux {u_core/u_ts_clock_mux/u_cell u_core/u_spi_clock_mux/u_cell} {
  set term [[$block findInst $mux] findITerm A1]
  $term disconnect
  $term connect $first_level
}

# The SPI registers' own tree is short, so taken from the first level they would be clocked 1.25 ns
# ahead of CLK's mean arrival at slow, over sign-off's port skew limit of 1.2 ns in the test modes. The
# shortest delay cell in front of the mux's CLK input moves them about 0.2 ns later there and leaves SCLK
# alone. A longer one needs as much more test-mode hold delay on SPI_MOSI, which its functional setup pays.
set spi_feed [[$block findInst u_core/u_spi_clock_mux/u_cell] findITerm A1]
set cell [odb::dbInst_create $block [$db findMaster $spi_test_delay_cell] spi_test_delay]
set output [odb::dbNet_create $block spi_test_clock]
$spi_feed disconnect
[$cell findITerm A] connect $first_level
[$cell findITerm X] connect $output
$spi_feed connect $output
set mux_place [[$block findInst u_core/u_spi_clock_mux/u_cell] getLocation]
$cell setLocation {*}$mux_place
$cell setPlacementStatus PLACED
set_dont_touch $cell
detailed_placement

# BUDGETS BEHIND THE TREE
# The constraints are read again so that the port delays count behind the tree.
set ::clock_tree_built 1
source flow/common/timing.tcl

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout cap slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
