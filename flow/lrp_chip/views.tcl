# Views of the chip's macros: pads, the bond pad, SRAMs, the lane partition and the monitor. The
# partition's abstract comes from its own flow. The flow platform
# lacks the three SRAMs of this design, so they come from the kit.

set io_lef $platform_root/lef/sg13g2_io.lef
set bond_lef $platform_root/lef/bondpad_70x70.lef
set sram_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
source flow/lrp_chip/srams.tcl
array set io_corner {slow slow_1p08V_3p0V_125C typical typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C}
array set sram_corner {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C}
array set view_corner {slow slow typical typ fast fast}

read_lef $io_lef
read_lef $bond_lef
foreach master $sram_masters {
  read_lef $sram_root/lef/$master.lef
}
read_lef views/lrp_ptmon.lef
read_lef $::env(LANES_LEF)

foreach corner $::corners {
  read_liberty -corner $corner $platform_root/lib/sg13g2_io_$io_corner($corner).lib
  foreach master $sram_masters {
    read_liberty -corner $corner $sram_root/lib/${master}_$sram_corner($corner).lib
  }
  read_liberty -corner $corner views/lrp_ptmon_$view_corner($corner).lib
  if {$::env(LANES_LIB) ne ""} {
    read_liberty -corner $corner [string map [list CORNER $corner_name($corner)] $::env(LANES_LIB)]
  }
}
