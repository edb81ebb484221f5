# The race that the clocked weight reset rests on. When RST_N falls, the CLK domain's reset asserts at
# once and its clear can change the input of a register that the clocked reset clears (a request on its
# way to the weight SRAM). That register may take the changed input on the next CLK edge only if the
# clocked reset's first stage takes RST_N low on the same edge, so RST_N must reach the first stage's D,
# and settle there within its setup limit, before the clear's change reaches any such register's D:
#
#   margin = shortest (RST_N -> CLK domain's clear -> a cleared register's D or its clock gate's enable)
#          - longest  (RST_N -> first stage's D) - the first stage's setup time
#
# The registers are found from the netlist: every flop whose RESET_B the second stage's output reaches
# through the bypass multiplexer, buffers and inverters. The asynchronous clear arcs are on, so the
# shortest path runs through the CLK domain's reset synchronizer, the reset tree and a clear-to-output
# arc. One corner a session, in the functional mode.
#
# Settings of the environment: FLOW_CORNER (slow or fast), FLOW_SDC, FLOW_IN (the chip's database, without
# .odb), TIMING_PARASITICS (the sign-off run's parasitics folder), RESET_RACE_FIRST (the first stage's
# instance), RESET_RACE_SECOND (the second stage's instance), RESET_RACE_BOUND (ns that the margin must
# exceed, 0 unless set). Lines that start with PASS or FAIL give the verdict; a missing file, instance or
# path fails.
set corner $::env(FLOW_CORNER)
set ::corners [list $corner]
source flow/common/setup.tcl
source flow/lrp_chip/settings.tcl
source flow/lrp_chip/views.tcl
set spef $::env(TIMING_PARASITICS)/$corner_name($corner).spef
foreach file [list $::env(FLOW_IN).odb $spef $::env(FLOW_SDC)] {
  if {![file readable $file]} {
    puts "FAIL reset_race $corner: cannot read $file"
    exit 1
  }
}
read_db $::env(FLOW_IN).odb
set ::clock_tree_built 1
source flow/common/timing.tcl
read_spef $spef
set block [ord::get_db_block]

# STAGES
set stages {}
foreach name [list $::env(RESET_RACE_FIRST) $::env(RESET_RACE_SECOND)] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm D] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
    puts "FAIL reset_race $corner: no flop named $name"
    exit 1
  }
  lappend stages $inst
}
lassign $stages first second

# CLEARED REGISTERS
# Forward from the second stage's Q through cells with no clock pin, to the RESET_B pins of flops
set cleared {}
set queue [list [[$second findITerm Q] getNet]]
array set seen {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [info exists seen([$net getName])]} continue
  set seen([$net getName]) 1
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      if {[[$term getMTerm] getName] eq "RESET_B" && $inst ne $first && $inst ne $second} {
        lappend cleared $inst
      }
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal]} {
        lappend queue [$out getNet]
      }
    }
  }
}
set cleared [lsort -unique $cleared]
if {![llength $cleared]} {
  puts "FAIL reset_race $corner: the second stage clears no flop"
  exit 1
}
# Each cleared flop's D, and the enable of the clock gate that clocks it, found back from its CLK pin
# through the tree's buffers and inverters: an enable that the clear changes makes the flop load.
proc gate_enable {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set level 0} {$level < 32 && $net ne "NULL"} {incr level} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    if {[$driver findITerm GATE] ne "NULL"} {
      return "[$driver getName]/GATE"
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
set inputs {}
set enables {}
foreach inst $cleared {
  lappend inputs [get_pins "[$inst getName]/D"]
  set enable [gate_enable $inst]
  if {$enable ne "" && $enable ni $enables} {
    lappend enables $enable
    lappend inputs [get_pins $enable]
  }
}

# LONGEST WAY TO THE FIRST STAGE
set port [get_ports RST_N]
set first_d [get_pins "[$first getName]/D"]
set paths [find_timing_paths -from $port -to $first_d -path_delay max -unconstrained -group_path_count 1]
if {![llength $paths]} {
  puts "FAIL reset_race $corner: no path from RST_N to [$first getName]/D"
  exit 1
}
set first_path [lindex $paths 0]
set first_arrival [get_property [lindex [get_property $first_path points] end] arrival]

# SETUP OF THE FIRST STAGE
# The kit's setup time of the flop's D against its CLK, from the constrained path into the same pin
set setup_paths [find_timing_paths -to $first_d -path_delay max -group_path_count 1]
set setup ""
foreach path $setup_paths {
  if {([$path is_check] || [$path is_path_delay]) && [$path check_role] eq "setup"} {
    set setup [sta::time_sta_ui [$path margin]]
  }
}
if {$setup eq ""} {
  puts "FAIL reset_race $corner: no setup check at [$first getName]/D"
  exit 1
}

# SHORTEST WAY THROUGH THE CLK DOMAIN'S CLEAR
set ::sta_preset_clear_arcs_enabled 1
set paths [find_timing_paths -from $port -to $inputs -path_delay min -unconstrained -group_path_count 1 -sort_by_slack]
if {![llength $paths]} {
  puts "FAIL reset_race $corner: no path from RST_N to the inputs of the [llength $cleared] cleared flops"
  exit 1
}
set clear_path [lindex $paths 0]
set clear_arrival [get_property [lindex [get_property $clear_path points] end] arrival]
set clear_end [get_full_name [get_property $clear_path endpoint]]

set bound [expr {[info exists ::env(RESET_RACE_BOUND)] ? $::env(RESET_RACE_BOUND) : 0.0}]
set margin [expr {$clear_arrival - $first_arrival - $setup}]
set verdict [expr {$margin > $bound ? "PASS" : "FAIL"}]
puts [format "%s reset_race %s margin %+.3f ns (bound %.3f): first stage's D at %.3f ns, setup %.3f ns; %d cleared flops and\
  %d clock gates, the earliest change at %.3f ns into %s" $verdict $corner $margin $bound $first_arrival $setup \
  [llength $cleared] [llength $enables] $clear_arrival $clear_end]
sta::set_cmd_units -time ns
report_checks -from $port -to $first_d -path_delay max -unconstrained -format full -digits 3
report_checks -from $port -to $inputs -path_delay min -unconstrained -format full -digits 3
exit [expr {$margin > $bound ? 0 : 1}]
