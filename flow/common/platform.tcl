# Only variables are set here, since synthesis sources this file too.

# The kit's views are taken as the flow platform ships them, which are the ones that sign-off reads.
# The kit's own copies differ in the TopMetal1 pitch and in via rule names.
set platform_root $::env(FLOW_HOME)/platforms/ihp-sg13g2

# VIEWS
set tech_lef $platform_root/lef/sg13g2_tech.lef
set cell_lef $platform_root/lef/sg13g2_stdcell.lef
set cell_gds $platform_root/gds/sg13g2_stdcell.gds
array set corner_lib [list \
  slow $platform_root/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  typical $platform_root/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  fast $platform_root/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
array set corner_name {
  slow slow_1p08V_125C
  typical typ_1p20V_25C
  fast fast_1p32V_m40C
}
set rc_script $platform_root/setRC.tcl
set rcx_rules $platform_root/rcx_patterns.rules

# CELLS
# Plain flops that lack a scan twin are barred, so every register can be swapped after the floorplan.
# Latches are barred because the design has none. Synthesis also bars the pads, which it would otherwise
# take for buffers when their Liberty is loaded.
set dont_use_pads {sg13g2_IOPad*}
set dont_use_cells {
  sg13g2_sighold
  sg13g2_lgcp_1
  sg13g2_dfrbp_2
  sg13g2_sdfrbp_*
  sg13g2_sdfrbpq_*
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
}
array set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set site CoreSite
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set clock_buffers {sg13g2_buf_8 sg13g2_buf_16}
set antenna_cell sg13g2_antennanp

# LAYERS
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
