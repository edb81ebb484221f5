source flow/common/platform.tcl
set sram_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
source flow/lrp_chip/srams.tcl
array set io_corner {slow slow_1p08V_3p0V_125C fast fast_1p32V_3p6V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
array set monitor_corner {slow slow fast fast}

# One corner a session, since generated clocks mix the latencies of several corners.
set corner $::env(CHECK_CORNER)
set grade $::env(CHECK_GRADE)
if {![info exists io_corner($corner)]} {
  puts "FAIL $::check_name: unknown corner $corner"
  exit 1
}
foreach name {CHECK_CHIP_NETLIST CHECK_LANES_NETLIST CHECK_CHIP_SPEF CHECK_LANES_SPEF} {
  if {![file readable $::env($name)]} {
    puts "FAIL $::check_name: cannot read $::env($name)"
    exit 1
  }
}

# VIEWS
read_lef $tech_lef
read_lef $cell_lef
read_lef $platform_root/lef/sg13g2_io.lef
read_lef $platform_root/lef/bondpad_70x70.lef
foreach master $sram_masters {
  read_lef $sram_root/lef/$master.lef
}
read_lef views/lrp_ptmon.lef
define_corners $corner
read_liberty -corner $corner $corner_lib($corner)
read_liberty -corner $corner $platform_root/lib/sg13g2_io_$io_corner($corner).lib
foreach master $sram_masters {
  read_liberty -corner $corner $sram_root/lib/${master}_$sram_corner($corner).lib
}
read_liberty -corner $corner views/lrp_ptmon_$monitor_corner($corner).lib

# NETLISTS
read_verilog $::env(CHECK_CHIP_NETLIST)
read_verilog $::env(CHECK_LANES_NETLIST)
link_design -hier lrp_chip

# CONSTRAINTS
set ::SIGNOFF_MODE func
set ::clock_tree_built $::env(CHECK_CHIP_TREE)
read_sdc constraints/lrp_chip.sdc

# The constraints must take the grade's period, or the check would time another grade under its name.
set clk_period [get_property [get_clocks CLK] period]
puts [format "constraints: CLK at %.3f ns for the %s grade" $clk_period $grade]
if {abs($clk_period - $::env(CHECK_PERIOD)) > 0.0005} {
  puts [format "FAIL %s %s: the constraints give CLK %.3f ns, not the grade's %s ns" $::check_name $grade \
    $clk_period $::env(CHECK_PERIOD)]
  exit 1
}

# PARASITICS
read_spef -corner $corner $::env(CHECK_CHIP_SPEF)
read_spef -corner $corner -path u_lanes $::env(CHECK_LANES_SPEF)

puts "flat design: chip at $::env(CHECK_CHIP_STAGE) ([file tail $::env(CHECK_CHIP_NETLIST)]) with u_lanes from [file tail $::env(CHECK_LANES_NETLIST)], $corner corner"
if {$::env(CHECK_CHIP_PARASITICS) eq "estimate"} {
  puts "parasitics: chip estimated from its placement ([file tail $::env(CHECK_CHIP_SPEF)]), partition $::env(CHECK_LANES_SPEF)"
} elseif {$::env(CHECK_CHIP_PARASITICS) eq "extract"} {
  puts "parasitics: chip extracted with the flow's nominal rules ([file tail $::env(CHECK_CHIP_SPEF)]), partition $::env(CHECK_LANES_SPEF)"
} else {
  puts "parasitics: chip $::env(CHECK_CHIP_SPEF), partition $::env(CHECK_LANES_SPEF)"
}

# Every net of the partition must take its parasitics from the partition's file. The open outputs of
# the spares and of the revision wrappers' idle tie cells have no wire, so they carry none.
set unannotated_file $::env(CHECK_OUT)/unannotated_$corner$::env(CHECK_SUFFIX).txt
report_parasitic_annotation -report_unannotated > $unannotated_file
set file [open $unannotated_file]
set lines [split [read $file] \n]
close $file
set inside [lsearch -all -inline $lines { u_lanes/*}]
set inside [lsearch -all -inline -not $inside { u_lanes/spare_*}]
set inside [llength [lsearch -all -inline -not $inside { u_lanes/u_metal_bit_*}]]
puts "drivers without parasitics: [llength [lsearch -all $lines { *}]] (ports, ties and unloaded pins among them)"
if {$inside} {
  puts "FAIL $::check_name $grade: $inside drivers in u_lanes without parasitics (see $unannotated_file)"
  exit 1
}
