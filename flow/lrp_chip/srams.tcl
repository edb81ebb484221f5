# The timestamp banks' master is the derivative's where one is built.
set timestamp_sram RM_IHPSG13_1P_512x16_c2_bm_bist
if {[info exists ::env(FLOW_DERIVATIVE_SETTINGS)]} {
  source $::env(FLOW_DERIVATIVE_SETTINGS)
}
set sram_masters [list $timestamp_sram RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist]
