# SRAM clock lead over the registers that take each SRAM's read data, on the final chip and the
# parasitics of a sign-off run that judged it. Every bank's lead must reach its target at slow.
set corner $::env(FLOW_CORNER)
set ::corners [list $corner]
source flow/common/setup.tcl
source flow/lrp_chip/settings.tcl
source flow/lrp_chip/views.tcl
set spef $::env(CHECK_PARASITICS)/$corner_name($corner).spef
foreach file [list $::env(FLOW_IN).odb $spef $::env(FLOW_SDC)] {
  if {![file readable $file]} {
    puts "FAIL sram_skew $corner: cannot read $file"
    exit 1
  }
}
read_db $::env(FLOW_IN).odb
set ::clock_tree_built 1
source flow/common/timing.tcl
read_spef $spef

# TARGETS
# pairs of an instance pattern and the least lead in ns at slow
set targets $::env(CHECK_LEADS)
set judged [expr {$corner eq "slow"}]

set failures 0
set banks 0
puts [format "%-44s %8s %8s %5s %8s %8s %8s %8s" bank sram capture regs lead target read inputs]
foreach cell [get_cells -quiet -hierarchical *u_sram] {
  set inst [sta::sta_to_db_inst $cell]
  if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} continue
  set name [get_full_name $cell]
  incr banks
  set sram_arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]

  # the registers that the read data reaches
  set earliest ""
  set count 0
  foreach path [find_timing_paths -from $cell -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set register [get_property [get_property $path endpoint] instance]
    set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
    if {$clock_pin eq ""} continue
    set arrival [get_property $clock_pin arrival_max_rise]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
    incr count
  }
  if {$count == 0} {
    puts "FAIL sram_skew $corner: no register takes the read data of $name"
    incr failures
    continue
  }
  set read [get_property [lindex [find_timing_paths -from $cell -path_delay max -group_path_count 1] 0] slack]
  set inputs [get_property [lindex [find_timing_paths -to $cell -path_delay max -group_path_count 1] 0] slack]
  set lead [expr {$earliest - $sram_arrival}]

  set target ""
  foreach {pattern value} $targets {
    if {[string match $pattern $name]} {
      set target $value
      break
    }
  }
  if {$target eq ""} {
    puts "FAIL sram_skew $corner: no lead target matches $name"
    incr failures
    continue
  }
  puts [format "%-44s %8.3f %8.3f %5d %8.3f %8.3f %+8.3f %+8.3f" $name $sram_arrival $earliest $count $lead $target $read $inputs]
  if {$judged && $lead < $target} {
    puts [format "FAIL sram_skew %s: %s leads its capture registers by %.3f ns, under its target of %.3f ns" \
      $corner $name $lead $target]
    incr failures
  }
}
if {$banks != 9} {
  puts "FAIL sram_skew $corner: $banks SRAMs found, not 9"
  incr failures
}
if {$failures == 0} {
  if {$judged} {
    puts "PASS sram_skew $corner: every SRAM leads its capture registers by its target or more"
  } else {
    puts "PASS sram_skew $corner: leads reported, judged at slow"
  }
}
exit [expr {$failures > 0}]
