source flow/common/platform.tcl
set sram_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $tech_lef
read_lef $cell_lef
read_lef $platform_root/lef/sg13g2_io.lef
read_lef $platform_root/lef/bondpad_70x70.lef
source flow/lrp_chip/srams.tcl
foreach master $sram_masters {
  read_lef $sram_root/lef/$master.lef
}
read_lef views/lrp_ptmon.lef
read_lef $::env(CHECK_LANES_LEF)
read_liberty $corner_lib(slow)
read_def $::env(CHECK_DEF)

# A routed layout is extracted, a placed one estimated. The rules and wire values are nominal, so one
# file serves both corners.
if {$::env(CHECK_PARASITICS) eq "extract"} {
  extract_parasitics -ext_model_file $rcx_rules -for_timing
  write_spef $::env(CHECK_SPEF)
} else {
  source $rc_script
  estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
}
write_verilog $::env(CHECK_NETLIST)
puts "parasitics of [llength [[ord::get_db_block] getNets]] nets, $::env(CHECK_PARASITICS) from [file tail $::env(CHECK_DEF)]"
