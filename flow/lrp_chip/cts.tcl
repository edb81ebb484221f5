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

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

# RES PAD BUFFERS
# Placement's repair can buffer a RES pad net before it is held here, with buffers or with pairs of
# inverters, and a small buffer in front of the pad cell puts the bit up to 1 ns behind RES_CLK. Each such
# buffer or pair is taken out again.
proc inverter_pair {driver} {
  if {$driver eq "NULL" || ![string match {sg13g2_inv_*} [[$driver getMaster] getName]]} {
    return {}
  }
  set first [driver_of [[$driver findITerm A] getNet]]
  if {$first eq "NULL" || ![string match {sg13g2_inv_*} [[$first getMaster] getName]]} {
    return {}
  }
  list $driver $first
}
set res_pads {}
foreach inst [$block getInsts] {
  if {[string match {u_pad_RES_D_*} [$inst getName]] || [$inst getName] eq "u_pad_RES_VLD"} {
    lappend res_pads $inst
  }
}
set unbuffered 0
foreach inst $res_pads {
  set data_term [$inst findITerm c2p]
  set driver [driver_of [$data_term getNet]]
  while {$driver ne "NULL"} {
    if {[string match {sg13g2_buf_*} [[$driver getMaster] getName]]} {
      set stages [list $driver]
    } else {
      set stages [inverter_pair $driver]
      if {[llength $stages] == 0} break
    }
    set source [[[lindex $stages end] findITerm A] getNet]
    set buffered [$data_term getNet]
    $data_term disconnect
    $data_term connect $source
    # each stage goes once nothing else reads its output
    foreach stage $stages {
      set pin [$stage findITerm X]
      if {$pin eq "NULL"} {
        set pin [$stage findITerm Y]
      }
      set out [$pin getNet]
      set readers 0
      foreach term [$out getITerms] {
        if {[$term isInputSignal]} {
          incr readers
        }
      }
      if {$readers == 0} {
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $out
      }
    }
    incr unbuffered
    set driver [driver_of $source]
  }
}
puts "cts: $unbuffered buffers taken out of the RES pad paths"

# RES PAD REGISTERS
# Where the settings ask for it, each RES pad register moves beside its pad, west of the column that the
# pad multiplexers take below, with every cell between it and the pad, so that every bit runs the same
# short way to its pad. This comes before
# the RES_CLK_DIV tree, whose leaves follow the registers.

# registers behind a pad, back through the cells between (not through a multiplexer's select)
proc pad_registers {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL" || [[$driver getMaster] isBlock]} {
    return {}
  }
  if {[$driver findITerm CLK] ne "NULL"} {
    return [list $driver]
  }
  set registers {}
  foreach term [$driver getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getName] ne "S" && [$term getNet] ne "NULL"} {
      lappend registers {*}[pad_registers [$term getNet]]
    }
  }
  return $registers
}

# cells between a pad and its registers
proc pad_stages {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL" || [[$driver getMaster] isBlock] || [$driver findITerm CLK] ne "NULL"} {
    return {}
  }
  set stages [list $driver]
  foreach term [$driver getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getName] ne "S" && [$term getNet] ne "NULL"} {
      lappend stages {*}[pad_stages [$term getNet]]
    }
  }
  return $stages
}

# A register's other loads, its hold multiplexer among them, stay in the core, so a buffer beside the
# register drives them and the long wire back is not on the pad's path.
if {$res_registers_at_pads} {
  set register_x [expr {[$core xMax] - 30 * [[$db getTech] getDbUnitsPerMicron]}]
  set moved 0
  set split 0
  foreach inst $res_pads {
    set box [$inst getBBox]
    set pad_net [[$inst findITerm c2p] getNet]
    set path [concat [list $inst] [pad_stages $pad_net]]
    foreach stage [lrange $path 1 end] {
      $stage setLocation $register_x [expr {([$box yMin] + [$box yMax]) / 2}]
      $stage setPlacementStatus PLACED
    }
    foreach register [pad_registers $pad_net] {
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      $register setLocation $register_x $y
      $register setPlacementStatus PLACED
      incr moved
      set output [[$register findITerm Q] getNet]
      set others {}
      foreach term [$output getITerms] {
        if {![$term isInputSignal] || [lsearch -exact $path [$term getInst]] >= 0} continue
        lappend others $term
      }
      if {![llength $others]} continue
      set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "res_register_split_$split"]
      set far [odb::dbNet_create $block "res_register_far_$split"]
      [$buffer findITerm A] connect $output
      [$buffer findITerm X] connect $far
      foreach term $others {
        $term disconnect
        $term connect $far
      }
      $buffer setLocation $register_x $y
      $buffer setPlacementStatus PLACED
      incr split
    }
  }
  detailed_placement
  puts "cts: $moved RES pad registers moved beside their pads, $split of them with their other loads behind a buffer"
}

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


# Every data multiplexer gets the clock's cell, so that no bit is driven into its pad by a weaker one,
# and RES_VLD, which has no test multiplexer, gets one of its own with its register on both inputs.
set res_mux_cell [$db findMaster sg13g2_mux2_2]
set data_mux NULL
foreach inst $res_pads {
  set driver [driver_of [[$inst findITerm c2p] getNet]]
  if {[$driver findITerm S] ne "NULL"} {
    $driver swapMaster $res_mux_cell
    $driver setDoNotTouch 1
    set data_mux $driver
  }
}

# The pad registers also feed their own hold logic in the core, and placement's repair may have put a
# small buffer between a register and its multiplexer. Both get stronger cells, so that no bit trails
# RES_CLK by its register's load.
set register_cell [$db findMaster sg13g2_dfrbpq_2]
set buffer_cell [$db findMaster sg13g2_buf_8]
proc strengthen {stage buffer_cell register_cell} {
  while {$stage ne "NULL" && [string match {sg13g2_buf_*} [[$stage getMaster] getName]]} {
    $stage swapMaster $buffer_cell
    $stage setDoNotTouch 1
    set stage [driver_of [[$stage findITerm A] getNet]]
  }
  if {$stage ne "NULL" && [string match {sg13g2_dfrbpq_*} [[$stage getMaster] getName]]} {
    $stage swapMaster $register_cell
    $stage setDoNotTouch 1
  }
}
foreach inst $res_pads {
  set stage [driver_of [[$inst findITerm c2p] getNet]]
  if {[$stage findITerm S] ne "NULL"} {
    foreach pin {A0 A1} {
      set source [driver_of [[$stage findITerm $pin] getNet]]
      if {$source ne "NULL" && ![[$source getMaster] isBlock]} {
        strengthen $source $buffer_cell $register_cell
      }
    }
  } else {
    strengthen $stage $buffer_cell $register_cell
  }
}
if {$data_mux eq "NULL"} {
  error "cts: no test multiplexer in front of a RES data pad"
}
# Each data multiplexer stands beside its pad, as the clock's does, so that data and clock both run
# their long way to the pads' column from strong drivers.
set core_box [$block getCoreArea]
set edge_x [expr {[$core_box xMax] - 10 * [[$db getTech] getDbUnitsPerMicron]}]
proc beside_pad {inst pad edge_x} {
  set box [$pad getBBox]
  $inst setLocation $edge_x [expr {([$box yMin] + [$box yMax]) / 2}]
}
foreach inst $res_pads {
  set driver [driver_of [[$inst findITerm c2p] getNet]]
  if {[$driver findITerm S] ne "NULL"} {
    beside_pad $driver $inst $edge_x
  }
}

foreach inst $res_pads {
  set data_term [$inst findITerm c2p]
  set source [$data_term getNet]
  set driver [driver_of $source]
  if {[$driver findITerm S] ne "NULL"} continue
  set match [odb::dbInst_create $block $res_mux_cell res_vld_match]
  set matched [odb::dbNet_create $block res_vld_matched]
  $data_term disconnect
  $data_term connect $matched
  [$match findITerm A0] connect $source
  [$match findITerm A1] connect $source
  [$match findITerm S] connect [[$data_mux findITerm S] getNet]
  [$match findITerm X] connect $matched
  beside_pad $match $inst $edge_x
  $match setPlacementStatus PLACED
  $match setDoNotTouch 1
}

set held {}
foreach inst $res_pads {
  lappend held {*}[pad_path [[$inst findITerm c2p] getNet]]
}
set clock_mux [odb::dbInst_create $block [$data_mux getMaster] res_clk_match]
set clock_leaf [$pad_term getNet]
set matched [odb::dbNet_create $block res_clk_matched]
$pad_term disconnect
$pad_term connect $matched
# The data also pass their registers, so the clock takes the shortest delay cell ahead of its
# multiplexer, which centres the bits on RES_CLK at both corners.
set clock_delay [odb::dbInst_create $block [$db findMaster $res_clk_delay_cell] res_clk_delay]
set delayed [odb::dbNet_create $block res_clk_delayed]
[$clock_delay findITerm A] connect $clock_leaf
[$clock_delay findITerm X] connect $delayed
beside_pad $clock_delay [$pad_term getInst] $edge_x
$clock_delay setPlacementStatus PLACED
$clock_delay setDoNotTouch 1
[$clock_mux findITerm A0] connect $delayed
[$clock_mux findITerm A1] connect $delayed
[$clock_mux findITerm S] connect [[$data_mux findITerm S] getNet]
[$clock_mux findITerm X] connect $matched
beside_pad $clock_mux [$pad_term getInst] $edge_x
$clock_mux setPlacementStatus PLACED
$clock_mux setDoNotTouch 1
lappend held $clock_leaf $delayed $matched
foreach net $held {
  $net setDoNotTouch 1
}
detailed_placement

# GATE COPIES
# Placement puts a clock gate near the logic of its enable, up to some hundreds of microns from its flops,
# and the flops of one bank can lie across the die. The long branch behind such a gate makes every other
# branch of the tree wait for it. Each gate therefore moves to the middle of its flops, and where they
# span more than gate_copy_span um (half perimeter) it is copied, one copy in the middle of each group
# of flops that lie within that span.
proc split_span {sinks span} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || $width + $height <= $span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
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
  concat [split_span [lrange $sinks 0 [expr {$cut - 1}]] $span] [split_span [lrange $sinks $cut end] $span]
}

set dbu [[$db getTech] getDbUnitsPerMicron]
set copies 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach term [$gated_net getITerms] {
    if {[$term getInst] eq $inst || ![$term isInputSignal]} continue
    set box [[$term getInst] getBBox]
    lappend sinks [list $term [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $sinks] == 0} continue
  set groups [split_span $sinks [expr {$gate_copy_span * $dbu}]]
  $inst setLocation {*}[centre [lindex $groups 0]]
  foreach group [lrange $groups 1 end] {
    set copy [odb::dbInst_create $block [$inst getMaster] "gate_copy_$copies"]
    set net [odb::dbNet_create $block "gate_copy_${copies}_clk"]
    foreach pin {GATE SCE CLK} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    foreach sink $group {
      set term [lindex $sink 0]
      $term disconnect
      $term connect $net
    }
    $copy setLocation {*}[centre $group]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
global_connect
detailed_placement
puts "cts: $copies gate copies"

# SRAM CLOCK TREE
# An SRAM's read data reaches its capturing registers about 6.7 ns after its clock at slow, more than a
# CLK period of the fast grade with the setup time and uncertainty, while its address, data and control
# inputs have some nanoseconds to spare. The SRAMs therefore take their clock from a tree of their own,
# rooted at the CLK pad beside the registers' tree, which reaches them earlier than the registers' tree
# reaches their capturing registers (useful skew, the plan's speed-grade section). The root buffer's
# input is cut while the registers' trees are built, so that the builder neither balances the SRAM tree
# against them nor counts it among their sinks.
set clk_pad_net [[[$block findInst u_pad_CLK] findITerm p2c] getNet]
set sram_root [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] sram_clk_root]
set sram_net [odb::dbNet_create $block sram_clk]
$sram_net setSigType CLOCK
[$sram_root findITerm A] connect $clk_pad_net
[$sram_root findITerm X] connect $sram_net
set sram_sinks {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} continue
  set term [$inst findITerm A_CLK]
  $term disconnect
  $term connect $sram_net
  lappend sram_sinks $inst
}
# The root is a small buffer at the core's edge in front of the CLK pad, so that the pad's own net, which
# also feeds the registers' tree, takes little more load.
set pad_box [[$block findInst u_pad_CLK] getBBox]
set core_box [$block getCoreArea]
set root_x [expr {min(max(([$pad_box xMin] + [$pad_box xMax]) / 2, [$core_box xMin]), [$core_box xMax])}]
set root_y [expr {min(max(([$pad_box yMin] + [$pad_box yMax]) / 2, [$core_box yMin]), [$core_box yMax])}]
$sram_root setLocation $root_x $root_y
$sram_root setPlacementStatus PLACED
detailed_placement
puts "cts: [llength $sram_sinks] SRAM clock pins on a tree of their own"
clock_tree_synthesis -clk_nets [list [$sram_net getName]] -root_buf sg13g2_buf_16 -buf_list $clock_buffers \
  -distance_between_buffers $cts_buffer_distance
[$sram_root findITerm A] disconnect

# TREES
# One tree for each net that drives registers: the CLK pad and the TS_CLK and SCLK clock muxes. From the
# CLK pad alone the builder would take the registers behind the muxes and the divider into the CLK tree.
# The Liberty fan-out limit of 8 binds the clock nets too, so leaf clusters hold 8 sinks at most. The
# partition's Liberty gives the latency of its own tree, which the CLK tree ends early to match.
set roots {}
foreach pin {u_pad_CLK/p2c u_core/u_ts_clock_mux/u_cell/X u_core/u_spi_clock_mux/u_cell/X} {
  lappend roots [get_name [get_nets -of_objects [get_pins $pin]]]
}

# GATED BRANCHES
# Given a list of roots, the builder buffers a net behind a clock gate only when the list names it, and
# balances a tree against the branches behind its gates only when those stand already. The gates'
# branches are therefore built first, and the trees from the roots then end early at each gate by the
# time behind it.
set gated_roots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend gated_roots [$net getName]
    }
  }
}
puts "cts: [llength $gated_roots] gated clock nets"
if {[llength $gated_roots] > 0} {
  clock_tree_synthesis -clk_nets $gated_roots -root_buf sg13g2_buf_16 -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance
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

# Where the RES registers stand beside their pads, the RES_CLK_DIV tree behind the divider runs the whole
# east side, and hung from a leaf of the CLK tree the divider puts that tree after the CLK tree's: the
# derivative's RES registers were clocked 3.59 ns after the CLK pad at slow, over the 3.5 ns budget. The
# divider then takes CLK from the tree's first level too, as the test clock feed does. Its other loads
# in the CLK domain see it early, which the hold repair pays.
if {$res_divider_first_level} {
  set divider [driver_of [[[$block findInst u_core/u_result_port/u_clock_buffer/u_cell] findITerm A] getNet]]
  if {$divider eq "NULL" || [$divider findITerm CLK] eq "NULL"} {
    error "cts: the RES_CLK_DIV buffer is not driven by a register"
  }
  set term [$divider findITerm CLK]
  $term disconnect
  $term connect $first_level
  puts "cts: [$divider getName] clocked from the CLK tree's first level"
}

# The SPI registers' own tree is short, so taken from the first level they are clocked up to 1.21 ns
# ahead of CLK's mean arrival at slow, at sign-off's port skew limit of 1.2 ns in the test modes. A buffer
# in front of the mux's CLK input moves them about 0.1 ns later there and leaves SCLK alone. Anything
# longer needs as much more test-mode hold delay on SPI_MOSI, which its functional setup pays.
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

# The SRAM tree's root takes the CLK pad again, once the test clock feed has found the registers' first
# level there.
[$sram_root findITerm A] connect $clk_pad_net

# SRAM CAPTURE DELAY
# The SRAM tree reaches the score banks at the top of the core little earlier than the registers' tree
# reaches the registers beside them. The clock gates of the registers that take the read data get a
# delay cell at their clock input, which their next stages have the time to pay.
set delayed_gates 0
foreach {pattern cell} $sram_capture_delays {
  # each gate with its copies, which share its enable
  set gates {}
  foreach gate [get_cells -quiet $pattern] {
    set original [sta::sta_to_db_inst $gate]
    foreach term [[[$original findITerm GATE] getNet] getITerms] {
      if {[[$term getMTerm] getName] eq "GATE" && [[[$term getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gates [$term getInst]
      }
    }
  }
  foreach inst [lsort -unique $gates] {
    set clock_term [$inst findITerm CLK]
    set feed [$clock_term getNet]
    set delay [odb::dbInst_create $block [$db findMaster $cell] "sram_capture_delay_$delayed_gates"]
    set delayed [odb::dbNet_create $block "sram_capture_clock_$delayed_gates"]
    [$delay findITerm A] connect $feed
    [$delay findITerm X] connect $delayed
    $clock_term disconnect
    $clock_term connect $delayed
    $delay setLocation {*}[$inst getLocation]
    $delay setPlacementStatus PLACED
    set_dont_touch [get_cells "sram_capture_delay_$delayed_gates"]
    incr delayed_gates
  }
}
if {$delayed_gates < 6} {
  error "cts: $delayed_gates clock gates of SRAM capture registers found, fewer than 6"
}
puts "cts: $delayed_gates clock gates of SRAM capture registers delayed"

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
