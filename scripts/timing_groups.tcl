if {$::env(TIMING_STEP) eq "paths"} {
  # PATHS OF ONE MODE AND CORNER
  # One corner a session, since generated clocks mix the latencies of several corners.
  set mode $::env(SIGNOFF_MODE)
  set corner $::env(FLOW_CORNER)
  set grade $::env(TIMING_GRADE)
  set ::corners [list $corner]
  source flow/common/setup.tcl
  source flow/lrp_chip/settings.tcl
  source flow/lrp_chip/views.tcl
  set spef $::env(TIMING_PARASITICS)/$corner_name($corner).spef
  foreach file [list $::env(FLOW_IN).odb $spef $::env(FLOW_SDC)] {
    if {![file readable $file]} {
      puts "FAIL timing_groups $grade $mode $corner: cannot read $file"
      exit 1
    }
  }
  read_db $::env(FLOW_IN).odb
  set ::clock_tree_built 1
  source flow/common/timing.tcl

  # The functional mode must take the grade's period, or the page would time another grade under its name.
  set clk_period [get_property [get_clocks CLK] period]
  if {$mode eq "func" && abs($clk_period - $::env(TIMING_PERIOD)) > 0.0005} {
    puts [format "FAIL timing_groups %s %s %s: the constraints give CLK %.3f ns, not the grade's %s ns" \
      $grade $mode $corner $clk_period $::env(TIMING_PERIOD)]
    exit 1
  }
  read_spef $spef

  # A routed net that the file misses would be timed without wires, as from another layout.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set routed_missing {}
  foreach name [lrange [split $annotation \n] 1 end] {
    set name [string trim $name]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    # An open output, such as a spare's, yields a net object that maps to no database net, and no wire.
    foreach net [get_nets -quiet -of_objects $pin] {
      if {[catch {sta::sta_to_db_net $net} db_net] || $db_net eq "NULL"} continue
      if {[$db_net getWire] ne "NULL"} {
        lappend routed_missing $name
        break
      }
    }
  }
  if {[llength $routed_missing]} {
    puts "FAIL timing_groups $grade $mode $corner: [llength $routed_missing] routed nets without parasitics in $spef,\
      such as [lrange $routed_missing 0 2]"
    exit 1
  }

  # OBJECTS OF THE GROUPS
  # Macros are told apart by their masters, and registers by the one clock that reaches their clock pin,
  # because all_registers sees through the clock muxes that case analysis closes.
  set partition_master lrp_lanes
  set srams {}
  set partition {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $sram_masters} {
      lappend srams [get_cells [$inst getName]]
    } elseif {$master eq $partition_master} {
      lappend partition [get_cells [$inst getName]]
    }
  }
  set registers {}
  foreach pin [all_registers -clock CLK -clock_pins] {
    set inst [get_property $pin instance]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
    if {[lmap clock [get_property $pin clocks] { get_name $clock }] eq {CLK}} {
      lappend registers $inst
    }
  }
  set partition_inputs {}
  set partition_outputs {}
  foreach pin [get_pins -of_objects $partition] {
    if {[get_property $pin is_register_clock]} continue
    if {[get_property $pin direction] eq "input"} {
      lappend partition_inputs $pin
    } else {
      lappend partition_outputs $pin
    }
  }
  set res_outputs [get_ports -quiet -filter "direction == output" RES_*]
  puts "timing_groups $mode $corner: [llength $registers] CLK registers, [llength $srams] SRAMs,\
    [llength $partition_inputs] partition inputs and [llength $partition_outputs] outputs, [llength $res_outputs] RES outputs,\
    CLK at [format %.3f $clk_period] ns"

  # GROUPS
  # name, modes, path queries whose union is the group, and whether a path may touch a macro pin
  set all_modes {func shift capture}
  set groups [list \
    clk_registers $all_modes [list [list -from $registers -to $registers]] 0 \
    sram_outputs $all_modes [list [list -from $srams -to $registers]] 1 \
    sram_inputs $all_modes [list [list -from $registers -to $srams]] 1 \
    partition_inputs $all_modes [list [list -through $partition_inputs]] 1 \
    partition_outputs $all_modes [list [list -through $partition_outputs]] 1 \
    ts_clk func [list [list -from [get_clocks -quiet TS_CLK]] [list -to [get_clocks -quiet TS_CLK]]] 1 \
    sclk func [list [list -from [get_clocks -quiet SCLK]] [list -to [get_clocks -quiet SCLK]]] 1 \
    res_clk_div $all_modes [list [list -to [get_clocks -quiet RES_CLK_DIV]]] 1 \
    res_pads $all_modes [list [list -to $res_outputs]] 1 \
    all $all_modes [list [list]] 1]

  # The clocks that a faster part would speed up with CLK: CLK and the clocks generated from it
  set core_clocks [list CLK]
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      lappend core_clocks [get_name $clock]
    }
  }

  # WORST PATH OF EACH GROUP
  # The register group leaves out paths through a macro pin, such as the score drain, which passes the
  # partition's combinational select on its way between two chip registers. Enough paths are searched
  # for the best one that does not.
  set macro_pins [concat $partition_inputs $partition_outputs [get_pins -of_objects $srams]]
  foreach pin $macro_pins {
    set on_macro([get_full_name $pin]) 1
  }
  set table [open $::env(TIMING_OUT) w]
  set failures 0
  foreach {group modes queries macros} $groups {
    if {$mode ni $modes} continue
    foreach delay {max min} {
      set worst ""
      foreach query $queries {
        if {[lsearch -exact $query {}] >= 0} continue
        set count [expr {$macros ? 1 : 200}]
        foreach path [find_timing_paths {*}$query -path_delay $delay -group_path_count $count \
            -endpoint_path_count 1 -sort_by_slack] {
          if {!$macros} {
            set touches 0
            foreach point [get_property $path points] {
              if {[info exists on_macro([get_full_name [$point pin]])]} {
                set touches 1
                break
              }
            }
            if {$touches} continue
          }
          if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
          }
        }
      }
      if {$worst eq ""} {
        puts "FAIL timing_groups $grade $mode $corner: group $group matches no [expr {$delay eq "max" ? "setup" : "hold"}] path"
        incr failures
        continue
      }

      # Launch and capture edges apart, in CLK periods, where both clocks follow CLK
      set launch_clock [get_name [get_property $worst startpoint_clock]]
      set capture_clock [get_name [get_property $worst endpoint_clock]]
      set cycles -
      if {$delay eq "max" && ![$worst is_path_delay] && $launch_clock in $core_clocks && $capture_clock in $core_clocks} {
        sta::redirect_string_begin
        sta::report_path_end $worst
        set report [sta::redirect_string_end]
        if {[regexp -line {^\s+\S+\s+(\S+)\s+clock \S+ \((rise|fall) edge\)} $report -> launch]} {
          set capture [expr {[$worst target_clk_time] * 1e9}]
          set cycles [format %.1f [expr {round(2.0 * ($capture - $launch) / $clk_period) / 2.0}]]
        }
      }
      puts $table [join [list $mode $corner $group $delay [format %.3f [get_property $worst slack]] \
        [$worst check_role] [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]] $launch_clock $capture_clock $cycles $clk_period] \t]
      puts [format "timing_groups %-7s %-4s %-17s %s %8.3f ns  %s -> %s" $mode $corner $group $delay \
        [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]]]
    }
  }
  close $table
  if {$failures} {
    file delete $::env(TIMING_OUT)
    exit 1
  }
  puts "PASS timing_groups $grade $mode $corner: every group has its worst setup and hold path"
  exit 0
}

if {$::env(TIMING_STEP) ne "document"} {
  puts "FAIL timing_groups: unknown step $::env(TIMING_STEP)"
  exit 1
}

# DOCUMENT
# The tables of every mode and corner go into one page, with the run and the commit that they come from.
package require json
proc report {folder} {
  if {[catch {open $folder/report.json} file]} {
    puts "FAIL timing_groups $::env(TIMING_GRADE): cannot read $folder/report.json"
    exit 1
  }
  set report [json::json2dict [read $file]]
  close $file
  return $report
}

# Both runs must give their period, and the chip's run must be of the grade.
set run $::env(TIMING_SIGNOFF)
set chip_report [report $run]
set lanes_report [report $::env(TIMING_LANES_SIGNOFF)]
foreach {folder figures} [list $run [dict get $chip_report figures] $::env(TIMING_LANES_SIGNOFF) \
    [dict get $lanes_report figures]] {
  if {![dict exists $figures period_ns]} {
    puts "FAIL timing_groups $::env(TIMING_GRADE): $folder/report.json gives no period_ns"
    exit 1
  }
}
set chip_period [dict get $chip_report figures period_ns]
set lanes_period [dict get $lanes_report figures period_ns]
if {abs($chip_period - $::env(TIMING_PERIOD)) > 0.0005} {
  puts [format "FAIL timing_groups %s: sign-off run %s timed CLK at %.3f ns, not the grade's %s ns" \
    $::env(TIMING_GRADE) $run $chip_period $::env(TIMING_PERIOD)]
  exit 1
}

set tables $::env(TIMING_TABLES)
array set corner_name {slow slow_1p08V_125C fast fast_1p32V_m40C}
foreach mode {func shift capture} {
  foreach corner {slow fast} {
    set name $tables/${mode}_$corner.tsv
    if {![file readable $name]} {
      puts "FAIL timing_groups $::env(TIMING_GRADE): no table $name"
      exit 1
    }
    set file [open $name]
    foreach line [split [string trim [read $file]] \n] {
      lassign [split $line \t] row_mode row_corner group delay slack role start end launch capture cycles period
      set path($mode,$corner,$group,$delay) [list $slack $role $start $end $launch $capture $cycles $period]
    }
    close $file
  }
}

set run_text "``$run``"
if {$::env(TIMING_RUN_NAME) ne ""} {
  set run_text "$::env(TIMING_RUN_NAME) (``$run``)"
}

set labels {
  clk_registers "CLK register to register"
  sram_outputs "SRAM outputs to registers"
  sram_inputs "registers to SRAM inputs"
  partition_inputs "into the partition"
  partition_outputs "out of the partition"
  ts_clk TS_CLK
  sclk SCLK
  res_clk_div RES_CLK_DIV
  res_pads "RES pads"
  all "every path"
}
set queries {
  clk_registers "from a register on CLK to a register on CLK, leaving out paths through an SRAM or partition pin"
  sram_outputs "from the clock pin of an SRAM (its read data) to a register on CLK"
  sram_inputs "from a register on CLK to an address, data or control pin of an SRAM"
  partition_inputs "through an input pin of ``u_lanes``, its clock pin aside"
  partition_outputs "through an output pin of ``u_lanes``"
  ts_clk "launched or captured by TS_CLK, in func only"
  sclk "launched or captured by SCLK, in func only"
  res_clk_div "captured by RES_CLK_DIV"
  res_pads "ending at an output port named RES_*"
  all "every constrained path, whose worst slack is sign-off's figure"
}

proc wrap {text} {
  set lines {}
  set line ""
  foreach word [split $text " "] {
    if {$word eq ""} continue
    if {$line ne "" && [string length "$line $word"] > 110} {
      lappend lines $line
      set line $word
    } elseif {$line eq ""} {
      set line $word
    } else {
      append line " " $word
    }
  }
  lappend lines $line
  join $lines \n
}
proc slack_text {value} {
  format %+.3f $value
}
proc path_text {start end} {
  return "``$start`` to ``$end``"
}

set title "Timing by path group at [format %.0f [expr {1000.0 / $chip_period}]] MHz"
set doc [open $::env(TIMING_DOC) w]
puts $doc "$title
[string repeat = [string length $title]]

This page is generated by ``scripts/timing_groups.tcl`` (``make timing-groups``) and is not edited by
hand. It times the final chip database ``$::env(TIMING_DATABASE)`` of commit
$::env(TIMING_COMMIT) on the corner parasitics of sign-off run $run_text, signoff
[dict get $chip_report version] with verdict [dict get $chip_report verdict], which judged the same DEF.
In the functional mode CLK has the [format %.3f $chip_period] ns of this speed grade.

Each mode and corner is timed in a session of its own, with the mode's constraints, propagated clocks, and
the partition by its Liberty view, as sign-off times the chip. Setup includes recovery and hold includes
removal. Slacks are in ns, and each row gives the worst path of its group.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - group
     - paths"
foreach {group label} $labels {
  puts $doc "   * - $label
     - [dict get $queries $group]"
}

foreach {delay title} {max Setup min Hold} {
  puts $doc "
$title in func
[string repeat - [string length "$title in func"]]

.. list-table::
   :header-rows: 1
   :widths: 16 8 34 8 34

   * - group
     - slow
     - worst path at slow
     - fast
     - worst path at fast"
  foreach {group label} $labels {
    if {![info exists path(func,slow,$group,$delay)]} continue
    puts $doc "   * - $label"
    foreach corner {slow fast} {
      lassign $path(func,$corner,$group,$delay) slack role start end
      puts $doc "     - [slack_text $slack]
     - [path_text $start $end]"
    }
  }
}

puts $doc "
Hold in the test modes
----------------------

In shift and capture every domain runs on CLK, so the TS_CLK and SCLK groups have no paths there.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - group
     - shift, slow
     - shift, fast
     - capture, slow
     - capture, fast"
set test_worst ""
foreach {group label} $labels {
  if {![info exists path(shift,slow,$group,min)]} continue
  puts $doc "   * - $label"
  foreach mode {shift capture} {
    foreach corner {slow fast} {
      set slack [lindex $path($mode,$corner,$group,min) 0]
      puts $doc "     - [slack_text $slack]"
      if {$group eq "all" && ($test_worst eq "" || $slack < [lindex $test_worst 0])} {
        set test_worst [concat $path($mode,$corner,$group,min) $mode $corner]
      }
    }
  }
}
lassign $test_worst slack role start end - - - - mode corner
puts $doc "
The least hold slack in the test modes, [slack_text $slack] in $mode at $corner, is on
[path_text $start $end]."

# FASTER PARTS
# A setup slack shrinks by the cycles between launch and capture, less the uncertainty's share, for every
# nanosecond taken off the CLK period. The share is the specification's 3% of each period.
set uncertainty_share 0.03
set smallest ""
set first ""
foreach corner {slow fast} {
  foreach {group label} $labels {
    if {$group eq "all"} continue
    lassign $path(func,$corner,$group,max) slack role start end launch capture cycles period
    if {$smallest eq "" || $slack < [lindex $smallest 0]} {
      set smallest [list $slack $group $corner $launch $capture $cycles]
    }
    if {$cycles eq "-"} continue
    set zero [expr {$period - $slack / ($cycles * (1.0 - $uncertainty_share))}]
    if {$first eq "" || $zero > [lindex $first 0]} {
      set first [list $zero $group $corner $slack $cycles $period]
    }
  }
}
if {$first eq ""} {
  puts "FAIL timing_groups $::env(TIMING_GRADE): no setup path in func runs between CLK and the clocks divided from it"
  exit 1
}
lassign $smallest slack group corner launch capture cycles
set text "The smallest setup slack of any group is [slack_text $slack] ns, in the [dict get $labels $group] group at\
  $corner."
if {$cycles eq "-"} {
  append text " Its path is launched by $launch and captured by $capture, which the board sets, so it keeps\
    its slack in a faster part."
}
lassign $first zero group corner slack cycles period
set cycle_text [expr {$cycles == 1.0 ? "one CLK period" : "$cycles CLK periods"}]
append text " Of the groups on CLK and the clocks divided from it, the [dict get $labels $group] group reaches zero first:\
  [slack_text $slack] ns at $corner over $cycle_text. With its paths as they are and the setup uncertainty at\
  3% of the period, its slack is zero at a CLK period of [format %.3f $zero] ns\
  ([format %.1f [expr {1000.0 / $zero}]] MHz), which a faster speed grade would meet first."
set lanes_slack ""
foreach corner {slow_1p08V_125C fast_1p32V_m40C} {
  set value [dict get $lanes_report figures setup_slack_func_${corner}_ns]
  if {$lanes_slack eq "" || $value < $lanes_slack} {
    set lanes_slack $value
  }
}
# The partition's slack was measured at its own run's period, which need not be the chip's.
set lanes_zero [expr {$lanes_period - $lanes_slack / (1.0 - $uncertainty_share)}]
append text " The partition's own paths, which the chip sees only through its Liberty view, have\
  [slack_text $lanes_slack] ns at a CLK period of [format %.3f $lanes_period] ns in the partition's sign-off run\
  (``$::env(TIMING_LANES_SIGNOFF)``). As paths of one period they reach zero at [format %.3f $lanes_zero] ns."
puts $doc "
Faster parts
------------

[wrap $text]"

# AGREEMENT WITH SIGN-OFF
set figures [dict get $chip_report figures]
set largest ""
foreach mode {func shift capture} {
  foreach corner {slow fast} {
    foreach {delay side} {max setup min hold} {
      set difference [expr {[lindex $path($mode,$corner,all,$delay) 0] - \
        [dict get $figures ${side}_slack_${mode}_$corner_name($corner)_ns]}]
      if {$largest eq "" || abs($difference) > abs([lindex $largest 0])} {
        set largest [list $difference $side $mode $corner]
      }
    }
  }
}
lassign $largest difference side mode corner
set agreement "The largest difference is [format %+.3f $difference] ns, $side in $mode at $corner."
puts $doc "
Agreement with sign-off
-----------------------

[wrap "The worst of every path is set beside the slack figures in the run's report. $agreement"]

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, sign-off
     - setup, here
     - hold, sign-off
     - hold, here"
foreach mode {func shift capture} {
  foreach corner {slow fast} {
    puts $doc "   * - $mode, $corner"
    foreach {delay side} {max setup min hold} {
      set recorded [dict get $figures ${side}_slack_${mode}_$corner_name($corner)_ns]
      puts $doc "     - [slack_text $recorded]
     - [slack_text [lindex $path($mode,$corner,all,$delay) 0]]"
    }
  }
}
close $doc
puts "PASS timing_groups $::env(TIMING_GRADE): wrote $::env(TIMING_DOC)"
