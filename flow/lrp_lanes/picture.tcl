# Reads the DEF, since OpenROAD cannot read the layout database.
source flow/common/platform.tcl
read_lef $tech_lef
read_lef $cell_lef
read_def $::env(FLOW_IN).def

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal1" visible true
gui::set_display_controls "Layers/Metal5" visible true
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
save_image -resolution 0.6 $::env(FLOW_OUT)
