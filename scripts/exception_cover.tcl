source flow/common/platform.tcl
set sram_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
source flow/lrp_chip/srams.tcl
array set io_corner {slow slow_1p08V_3p0V_125C fast fast_1p32V_3p6V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
if {![info exists io_corner($corner)]} {
  puts "FAIL exception_cover: unknown corner $corner"
  exit 1
}
foreach name {CHECK_CHIP_NETLIST CHECK_CHIP_SPEF CHECK_LANES_LEF CHECK_LANES_LIB} {
  if {![file readable $::env($name)]} {
    puts "FAIL exception_cover: cannot read $::env($name)"
    exit 1
  }
}

# VIEWS
# The partition is its Liberty view here, as in sign-off's timing of the chip.
read_lef $tech_lef
read_lef $cell_lef
read_lef $platform_root/lef/sg13g2_io.lef
read_lef $platform_root/lef/bondpad_70x70.lef
foreach master $sram_masters {
  read_lef $sram_root/lef/$master.lef
  read_liberty $sram_root/lib/${master}_$sram_corner($corner).lib
}
read_lef views/lrp_ptmon.lef
read_lef $::env(CHECK_LANES_LEF)
read_liberty $corner_lib($corner)
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_$io_corner($corner).lib
read_liberty views/lrp_ptmon_$corner.lib
read_liberty views/bondpad_70x70.lib
read_liberty $::env(CHECK_LANES_LIB)
read_verilog $::env(CHECK_CHIP_NETLIST)
link_design lrp_chip

# EXCEPTIONS AS THEY ARE READ
# Delay limits cut no path and are applied at once. False paths, multicycles and clock groups are held
# back until every exception has been counted, so that each one is seen on the paths it was written for.
# CHECK_WITHOUT names SDC lines (file:line) that are read but not applied, to show what they hide.
set exceptions {}
set held {}
set left_out {}
if {[info exists ::env(CHECK_WITHOUT)]} {
  set left_out $::env(CHECK_WITHOUT)
}
proc record {command args} {
  set frame [info frame -1]
  set site ?
  if {[dict exists $frame file]} {
    set site [file tail [dict get $frame file]]:[dict get $frame line]
  }
  lappend ::exceptions [list $command $site $args]
  if {$site in $::left_out} {
    return
  }
  if {$command in {set_false_path set_multicycle_path set_clock_groups}} {
    lappend ::held [list $command $args]
  } else {
    uplevel 1 [list ::sta::$command {*}$args]
  }
}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups set_case_analysis
                 set_disable_timing} {
  rename ::$command {}
  interp alias {} ::$command {} record $command
}

set sdc constraints/lrp_chip.sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_spef $::env(CHECK_CHIP_SPEF)

# ENDPOINT GROUPS
# Bits and register suffixes are folded, so that a bus or a bank of flops is one group.
proc fold {name} {
  regsub -all {\[\d+\]} $name {[*]} name
  regsub -all {\$_[A-Z0-9]+_[A-Z0-9]*_?} $name {} name
  regsub -all {_\d+} $name {_*} name
  return $name
}
proc module_of {pin} {
  set parts [split [fold $pin] /]
  if {[llength $parts] == 1} {
    return $pin
  }
  set cell [lrange $parts 0 end-1]
  if {[llength $cell] > 2} {
    set cell [lrange $cell 0 1]
  }
  return "[join $cell /] [lindex $parts end]"
}
proc start_of {path} {
  set start [get_full_name [get_property $path startpoint]]
  if {[string first / $start] < 0} {
    return $start
  }
  return [lindex [module_of $start] 0]
}
# The first cell of a port's path that is neither a pad nor a buffer shows where the port's signal
# joins the logic.
proc via_of {path} {
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    set instance [get_property $pin instance]
    if {$instance eq "" || [get_property $pin direction] ne "output"} {
      continue
    }
    set master [get_property $instance ref_name]
    if {![string match sg13g2_buf* $master] && ![string match sg13g2_IOPad* $master]} {
      return "[get_full_name $pin] ($master)"
    }
  }
  return direct
}

proc ends {delay filter} {
  find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1 {*}$filter
}

# COVER OF EACH EXCEPTION
set detail [open $::env(CHECK_OUT)/exceptions_${mode}_$corner.tsv w]
puts $detail [join {mode site command delay endpoint startpoint via} \t]
set path_exceptions 0
set counted 0
set excepted {}
foreach exception $exceptions {
  lassign $exception command site arguments
  if {$command in {set_case_analysis set_disable_timing}} {
    set objects [lindex $arguments end]
    set reached {}
    foreach path [ends min_max [list -from $objects]] {
      dict set reached [get_full_name [get_property $path endpoint]] 1
    }
    set state [expr {$site in $left_out ? "left out" : "applied"}]
    puts [format "exception %s %s %s: %s on %s, %s; %d endpoints timed from it" $site $command $mode \
      [lrange $arguments 0 end-1] [get_full_name $objects] $state [dict size $reached]]
    continue
  }
  incr path_exceptions
  set filter {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
      lappend filter $word [lindex $arguments [incr i]]
    }
  }
  set pins {}
  set delays {max {} min {}}
  set groups {}
  foreach delay {max min} {
    foreach path [ends $delay $filter] {
      set end [get_full_name [get_property $path endpoint]]
      dict set delays $delay $end 1
      set start [get_full_name [get_property $path startpoint]]
      set via [expr {[string first / $start] < 0 ? [via_of $path] : "-"}]
      puts $detail [join [list $mode $site $command $delay $end $start $via] \t]
      if {[dict exists $pins $end]} {
        continue
      }
      dict set pins $end 1
      dict set excepted $end 1
      set key "[start_of $path] -> [module_of $end]"
      if {$via ne "-"} {
        set key "[start_of $path] via [lindex [split $via /] 0] -> [module_of $end]"
      }
      dict incr groups $key
    }
  }
  incr counted [dict size $pins]
  puts [format "exception %s %s %s: %d endpoints (%d setup or recovery, %d hold or removal)" $site $command $mode \
    [dict size $pins] [dict size [dict get $delays max]] [dict size [dict get $delays min]]]
  foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
    puts [format "  %5d  %s" $count $key]
  }
}
close $detail

# TIMED ENDPOINTS
foreach item $held {
  lassign $item command arguments
  ::sta::$command {*}$arguments
}
set timed {}
foreach path [ends max {}] {
  dict set timed [get_full_name [get_property $path endpoint]] 1
}
puts [format "mode %s %s: %d path exceptions, %d endpoints counted once under each, %d distinct; %d timed endpoints" \
  $mode $corner $path_exceptions $counted [dict size $excepted] [dict size $timed]]
