source flow/common/platform.tcl
read_lef $tech_lef
read_lef $cell_lef
set ::corners {}
source flow/lrp_chip/views.tcl
read_def $::env(FLOW_IN)

# Cells, macros and the top supply layers; the lower layers would hide the placement.
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 1.0 {*}$options $::env(PICTURE)
