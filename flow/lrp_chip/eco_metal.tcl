source flow/common/setup.tcl
source flow/lrp_chip/settings.tcl
source flow/lrp_chip/views.tcl

read_db $::env(FLOW_IN).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)

proc plain {name} {
  string map {\\ {}} $name
}

proc find_term {path} {
  upvar #0 block block
  set slash [string last / $path]
  set inst [$block findInst [string range $path 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco: no instance for $path"
  }
  set term [$inst findITerm [string range $path [expr {$slash + 1}] end]]
  if {$term eq "NULL"} {
    error "eco: no pin $path"
  }
  return $term
}

# Nets whose pins change, by name, with the pins that they gain and lose
set changed {}
proc note_change {net what term} {
  upvar #0 changed changed
  dict lappend changed [$net getName] "$what [plain [[$term getInst] getName]]/[[$term getMTerm] getName]"
}

# Connects a pin to a net, or leaves it open with no net. Cells and nets that are held from repair take
# the edit too.
proc reconnect {term net} {
  set inst [$term getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$term getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $term disconnect
    $old setDoNotTouch $old_held
    note_change $old lost $term
  }
  if {$net ne "NULL"} {
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $term connect $net
    $net setDoNotTouch $net_held
    note_change $net gained $term
  }
  $inst setDoNotTouch $held
}

proc term_point {term} {
  set box [[$term getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# MAPPING
# One statement a line. A target is net:NAME (a net of the routed database), pin:INSTANCE/PIN (the net
# on that pin now) or new:NAME (a net of the change, made here with the ECO's prefix).
#   gate NAME KIND PIN=TARGET ..   a gate of the change, taken by the nearest free spare of its kind;
#                                  KIND@ISLAND takes that island's spare, as a plan from the spare map
#   move INSTANCE/PIN TARGET       a load of the routed database goes to the target
#   open INSTANCE/PIN              an output of a replaced cell is disconnected
#   tie WRAPPER high|low           a revision bit's loads go to the wrapper's other tie cell
set gates {}
set moves {}
set opens {}
set ties {}
set number 0
set mapping [open $::env(ECO_MAPPING)]
while {[gets $mapping line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
  if {![llength $words]} continue
  switch [lindex $words 0] {
    gate { lappend gates [lrange $words 1 end] }
    move { lappend moves [lrange $words 1 end] }
    open { lappend opens [lindex $words 1] }
    tie { lappend ties [lrange $words 1 end] }
    default { error "eco: line $number of $::env(ECO_MAPPING): no statement [lindex $words 0]" }
  }
}
close $mapping
puts "eco: [llength $gates] gates, [llength $moves] moved loads, [llength $opens] opened outputs,\
  [llength $ties] revision bits"

set new_nets {}
proc target_net {target} {
  upvar #0 block block prefix prefix new_nets new_nets
  lassign [split $target :] kind name
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: no net $name"
      }
    }
    pin {
      set net [[find_term $name] getNet]
      if {$net eq "NULL"} {
        error "eco: no net on pin $name"
      }
    }
    new {
      set net [$block findNet ${prefix}_$name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${prefix}_$name]
        lappend new_nets ${prefix}_$name
      }
    }
    default {
      error "eco: no target kind in $target"
    }
  }
  return $net
}

# SPARES
# A spare is free while every input is on its own island's tie-low net and its outputs are open.
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> island kind]} continue
  set open 1
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$term getNet]
    if {[$term isInputSignal] && ($net eq "NULL" || [$net getName] ne "spare_${island}_low")} {
      set open 0
    }
    if {[$term isOutputSignal] && $kind ni {tie_high tie_low} && $net ne "NULL"} {
      set open 0
    }
  }
  if {$open} {
    dict lappend free $kind $inst
  }
}
puts "eco: free spares [lmap {kind insts} $free { string cat $kind " " [llength $insts] }]"

# GATES
# Gates are taken in turn, each by the free spare of its kind that lies nearest the centre of the pins
# it joins. A gate whose nets are all new waits for a neighbour that has been placed, so the next one
# taken is always the one with the most known pins.
set placed {}
set points {}
proc known_points {gate} {
  upvar #0 placed placed block block moves moves
  set result {}
  foreach connection [lrange $gate 2 end] {
    set target [lindex [split $connection =] 1]
    lassign [split $target :] kind name
    if {$kind eq "pin"} {
      lappend result [term_point [find_term $name]]
    } elseif {$kind eq "net"} {
      set net [$block findNet $name]
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          lappend result [term_point $term]
        }
      }
    } else {
      foreach {other inst} $placed {
        foreach pair [lrange [lindex $other 0] 2 end] {
          if {[lindex [split $pair =] 1] eq $target} {
            lappend result [term_point [lindex [$inst getITerms] 0]]
          }
        }
      }
      foreach move $moves {
        if {[lindex $move 1] eq $target} {
          lappend result [term_point [find_term [lindex $move 0]]]
        }
      }
    }
  }
  return $result
}

set waiting $gates
set used {}
while {[llength $waiting]} {
  set best ""
  set best_points {}
  foreach gate $waiting {
    set known [known_points $gate]
    if {$best eq "" || [llength $known] > [llength $best_points]} {
      set best $gate
      set best_points $known
    }
  }
  if {![llength $best_points]} {
    error "eco: gates [lmap gate $waiting {lindex $gate 0}] reach no pin of the routed database"
  }
  lassign $best name kind
  set island ""
  regexp {^(\w+)@(\d+)$} $kind -> kind island
  set x [expr {([tcl::mathop::+ {*}[lmap point $best_points {lindex $point 0}]]) / [llength $best_points]}]
  set y [expr {([tcl::mathop::+ {*}[lmap point $best_points {lindex $point 1}]]) / [llength $best_points]}]
  set choice ""
  set distance 0
  # an inverter may be either of an island's two
  set candidates {}
  dict for {island_kind insts} $free {
    if {$island_kind eq $kind || [string match ${kind}_? $island_kind]} {
      lappend candidates {*}$insts
    }
  }
  foreach inst $candidates {
    if {$inst in $used} continue
    if {$island ne "" && ![string match spare_${island}_* [$inst getName]]} continue
    lassign [term_point [lindex [$inst getITerms] 0]] spare_x spare_y
    set length [expr {hypot($spare_x - $x, $spare_y - $y)}]
    if {$choice eq "" || $length < $distance} {
      set choice $inst
      set distance $length
    }
  }
  if {$choice eq ""} {
    error "eco: no free spare of kind $kind[expr {$island ne "" ? " on island $island" : ""}] for gate $name"
  }
  lappend used $choice
  lappend placed [list $best] $choice
  set waiting [lsearch -all -inline -not -exact $waiting $best]
  puts [format "eco: gate %s (%s) takes %s, %.1f um from its pins" $name $kind [$choice getName] \
    [expr {$distance / $dbu}]]

  foreach connection [lrange $best 2 end] {
    lassign [split $connection =] pin target
    set term [$choice findITerm $pin]
    if {$term eq "NULL"} {
      error "eco: gate $name: [$choice getName] has no pin $pin"
    }
    reconnect $term [target_net $target]
  }
}

# MOVED LOADS AND OPENED OUTPUTS
foreach move $moves {
  lassign $move path target
  set term [find_term $path]
  if {![$term isInputSignal]} {
    error "eco: $path is no input"
  }
  reconnect $term [target_net $target]
}
foreach path $opens {
  set term [find_term $path]
  if {![$term isOutputSignal]} {
    error "eco: $path is no output"
  }
  reconnect $term NULL
}

# REVISION BITS
# A bit's loads are the pins that its other tie cell drives in the synthesized netlist of the routed
# database, whose cell names the layout keeps. Repair may have left one tie cell serving the loads of
# several wrappers, so the pins are moved by name, never the whole net. The netlist of the change must
# give the new tie cell as many loads.
foreach tie $ties {
  lassign $tie wrapper value
  set cell [dict get {high u_tie_high low u_tie_low} $value]
  set other [dict get {high u_tie_low low u_tie_high} $value]
  set pin [dict get {high L_HI low L_LO} $value]
  set other_pin [dict get {high L_LO low L_HI} $value]
  set source [$block findInst $wrapper/$cell]
  if {$source eq "NULL"} {
    error "eco: no tie cell $wrapper/$cell"
  }
  set loads [exec python3 flow/common/eco_netlist.py loads $::env(ECO_BASE_NETLIST) $wrapper/$other $other_pin]
  set wanted [exec python3 flow/common/eco_netlist.py loads $::env(ECO_NETLIST) $wrapper/$cell $pin]
  if {![llength $loads] || [llength $loads] != [llength $wanted]} {
    error "eco: $wrapper/$other drives [llength $loads] pins in $::env(ECO_BASE_NETLIST),\
      $wrapper/$cell [llength $wanted] in $::env(ECO_NETLIST)"
  }
  set output [$source findITerm $pin]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${prefix}_[string map {/ _} $wrapper]_$value]
    lappend new_nets [$net getName]
    reconnect $output $net
  }
  foreach load $loads {
    set term [find_term $load]
    if {[$term getNet] eq $net} continue
    reconnect $term $net
  }
  puts "eco: $wrapper now $value, [llength $loads] loads ([join $loads {, }]) on [plain [$net getName]]"
}

# FAN-OUT
# A spare flop's clock and reset come from nets of the routed chip, many of which already drive the
# kit's limit of 8 pins. Sign-off's electrical group holds that limit, so a change that takes a net past
# it stops here with the net named.
sta::redirect_string_begin
report_check_types -max_fanout -violators
set fanout [sta::redirect_string_end]
if {[string match *VIOLATED* $fanout]} {
  puts $fanout
  error "eco: the change takes a net past its fan-out limit"
}

# CHANGED NETS
# Their wiring is destroyed here, and the router gives them new wires while every other net is held.
set names [lsort [dict keys $changed]]
foreach name $names {
  set net [$block findNet $name]
  puts "eco: net [plain $name]: [join [dict get $changed $name] {, }]"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set list [open $::env(FLOW_OUT).nets w]
foreach name $names {
  puts $list [plain $name]
}
close $list
puts "eco: [llength $names] changed nets, [llength $new_nets] of them new"

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
