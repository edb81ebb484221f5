# The constraints are read in the mode of SIGNOFF_MODE. The session exits 1 after listing every failure.

source flow/common/setup.tcl
source flow/lrp_lanes/settings.tcl
read_db $::env(FLOW_IN).odb
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
with_output_to_variable messages { source flow/common/timing.tcl }
foreach line [split $messages "\n"] {
  if {[string match -nocase "*not found*" $line] || [string match -nocase "*matches nothing*" $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}
with_output_to_variable messages { check_setup -unconstrained_endpoints -verbose }
if {[regexp {There are (\d+) unconstrained endpoints} $messages -> count] && $count > 0} {
  lappend failures "$count unconstrained endpoints, such as [lrange [split [string trim $messages] "\n"] 1 5]"
}

# MACROS
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro [$inst getName] lies outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro [$inst getName] is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} continue
    if {[[$first getBBox] overlaps [$second getBBox]]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# SUPPLIES
set open 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set kind [$term getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open
      if {$open <= 5} {
        lappend failures "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$open > 5} {
  lappend failures "[expr {$open - 5}] more supply pins are not on a supply net"
}
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net } message]} {
    lappend failures "grid of $net: $message"
  }
}

# VERDICT
puts "check: [llength $macros] macros, mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "layout"}]"
foreach failure $failures {
  puts "check failed: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "check passed"
