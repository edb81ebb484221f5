source flow/common/setup.tcl
source flow/lrp_lanes/settings.tcl
source flow/common/scan_swap.tcl

read_verilog $::env(FLOW_NETLIST)
link_design lrp_lanes
source flow/common/timing.tcl
set block [ord::get_db_block]

# SCAN TWINS
scan_swap scan_en

# OUTLINE
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
}
set derived_side [expr {10 * ceil((sqrt($cell_area * $repair_growth / $utilization) + 2 * $core_margin) / 10)}]
puts [format "floorplan: scan cell area %.0f um2, derived side %.0f um, frozen side %.0f um" \
  $cell_area $derived_side $die_side]
if {$derived_side > $die_side} {
  error "floorplan: the netlist needs a side of $derived_side um, more than the frozen $die_side um"
}
set core_side [expr {$die_side - $core_margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin $core_margin $core_side $core_side]
source flow/common/tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($micron * $micron)}]
puts [format "floorplan: die %.2f um square, utilization %.1f%% before repair" \
  $die_side [expr {100 * $cell_area / $core_area}]]

# PINS
proc port_names {patterns} {
  lsort -dictionary [lmap port [get_ports $patterns] { get_name $port }]
}
set_io_pin_constraint -pin_names [port_names $pins_west] -region left:*
set_io_pin_constraint -pin_names [port_names $pins_north] -region top:*
set_io_pin_constraint -pin_names [port_names $pins_south] -region bottom:*

# the metal revision bits at the west end of the south edge, nearest the chip's register file
set_io_pin_constraint -pin_names [port_names {metal_revision*}] -region bottom:0-100

# clock and reset at the middle of their edge, where the chip's tree and reset buffers arrive
set middle [expr {$die_side / 2}]
set_io_pin_constraint -pin_names $pins_clock -region $pins_clock_edge:[expr {$middle - 10}]-[expr {$middle + 10}]
set_io_pin_constraint -pin_names {scan_en} -region $pins_scan_edge:[expr {$middle + 10}]-[expr {$middle + 30}]

# each chain's pins in pairs, spread along the edge at the foot of the stripe that it will take
set stripe [expr {$die_side / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set pair [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
  set from [expr {($chain + 0.5) * $stripe - 10}]
  set_io_pin_constraint -pin_names $pair -region $pins_scan_edge:$from-[expr {$from + 20}]
  set_io_pin_constraint -pin_names $pair -group -order
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# POWER
source flow/lrp_lanes/pdn.tcl

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
