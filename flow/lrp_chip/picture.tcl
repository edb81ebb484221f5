source flow/common/platform.tcl
read_lef $tech_lef
read_lef $cell_lef
set ::corners {}
source flow/lrp_chip/views.tcl
read_def $::env(FLOW_IN)

# The placed view shows cells, macros and the top supply layers, since the lower layers would hide the
# placement. The routed view shows every layer at a coarser scale.
set options {}
foreach layer $::env(PICTURE_HIDDEN) {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution $::env(PICTURE_SCALE) {*}$options $::env(PICTURE)
