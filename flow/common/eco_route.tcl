source flow/common/setup.tcl
source $::env(ECO_SETTINGS)
if {[info exists ::env(ECO_VIEWS)]} {
  source $::env(ECO_VIEWS)
}

# A scratch session from the DEF, since the router does not hold a net's wires while it can move them:
# every net but the changed ones becomes a special net, whose shapes it only avoids. The changed nets'
# wiring is taken from here into the ECO's DEF, and this database is dropped.
read_def $::env(FLOW_IN).def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set changed {}
set list [open $::env(ECO_NETS)]
while {[gets $list name] >= 0} {
  if {[$block findNet $name] eq "NULL"} {
    error "eco_route: no net $name"
  }
  dict set changed $name 1
}
close $list

# METAL FILL
# Fill is refilled after routing around the new wires, so the router does not see it.
set fills [llength [$block getFills]]
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

# HELD NETS
# Every wire and via of a held net becomes a special shape of exactly its metal.
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[dict exists $changed [string map {\\ {}} [$net getName]]] || [$net isSpecial]} continue
  set wire [$net getWire]
  $net setSpecial
  incr held
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
        set origin [$via getBBox]
      } else {
        set origin [$via getBBox]
      }
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$origin xMin]}] \
        [expr {[$shape yMin] - [$origin yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
}
puts "eco_route: $held nets held as $shapes special shapes, [dict size $changed] to route, $fills fill shapes set aside"

# ROUTE
# The changed nets may use Metal1 too: a spare's or an idle tie cell's pin that a held wire on Metal2
# covers can then be left on Metal1 to a free via site.
set eco_layers [expr {[info exists ::env(ECO_LAYERS)] ? $::env(ECO_LAYERS) : "Metal1-Metal5"}]
set_routing_layers -signal $eco_layers -clock $eco_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(FLOW_OUT)_congestion.rpt
detailed_route -output_drc $::env(FLOW_OUT)_drc.rpt -no_timing -bottom_routing_layer [lindex [split $eco_layers -] 0]

# The check reads the held shapes too, so it covers the new wires against their neighbours.
detailed_route -check_only -output_drc $::env(FLOW_OUT)_check.rpt
if {[file size $::env(FLOW_OUT)_check.rpt]} {
  error "eco_route: violations left, see $::env(FLOW_OUT)_check.rpt"
}
puts "eco_route: no violations after routing"

# Only the changed nets leave this session. The held shapes go first, since some of them, patches
# of odd width and height, have no form as a special wire in a DEF.
foreach net [$block getNets] {
  if {[dict exists $changed [string map {\\ {}} [$net getName]]]} continue
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
}
write_def $::env(FLOW_OUT).def
