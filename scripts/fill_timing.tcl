source flow/common/platform.tcl
set sram_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
source flow/lrp_chip/srams.tcl
array set io_corner {slow slow_1p08V_3p0V_125C fast fast_1p32V_3p6V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}

set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set design $level
if {[info exists ::env(CHECK_NAME)]} {
  set design $::env(CHECK_NAME)
}
set name "fill_timing $::env(CHECK_GRADE) $design $mode $corner"
if {![info exists io_corner($corner)] || $level ni {lrp_chip lrp_lanes}} {
  puts "FAIL $name: unknown level or corner"
  exit 1
}
set inputs [list $::env(CHECK_DB) $::env(CHECK_RULES)]
if {$level eq "lrp_chip"} {
  lappend inputs $::env(CHECK_LANES_LIB)
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "FAIL $name: cannot read $file"
    exit 1
  }
}

# DATABASE
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set fills [$block getFills]
if {[llength $fills] == 0} {
  puts "FAIL $name: [file tail $::env(CHECK_DB)] holds no fill"
  exit 1
}

# VIA RESISTANCE
# The flow's wire values leave the database with a tenth of the technology LEF's via resistance. The
# extraction takes the LEF's, as sign-off's does.
set lef [open $tech_lef]
set cut ""
set current ""
foreach line [split [read $lef] \n] {
  if {[regexp {^\s*(LAYER|VIA|VIARULE|SITE|MACRO)\s+(\S+)} $line -> kind layer]} {
    set cut ""
    set current [expr {$kind eq "LAYER" ? $layer : ""}]
  } elseif {$current ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut $current
  } elseif {$cut ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    [$tech findLayer $cut] setResistance $ohms
  }
}
close $lef

# EXTRACTION
# Both extractions run before any Liberty is read. With a Liberty view loaded the extraction also counts
# the pin metal of that macro, the bond pads' among them, which sign-off's extraction leaves out.
define_process_corner -ext_model_index 0 X
set stem $::env(CHECK_OUT)/$level
extract_parasitics -ext_model_file $::env(CHECK_RULES)
write_spef ${stem}_bare.spef

# Every fill shape becomes a wire of one grounded net, which the extraction reads as it reads a supply.
# Nothing is written back, so the database on disk keeps its fill as fill.
set net [odb::dbNet_create $block fill_ground]
$net setSpecial
$net setSigType GROUND
set wire [odb::dbSWire_create $net ROUTED]
set layers {}
foreach fill $fills {
  set box [$fill getRect]
  set layer [$fill getTechLayer]
  odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
  dict incr layers [$layer getName]
}
puts "fill: [llength $fills] shapes on [join [dict keys $layers] {, }] as one grounded net"
extract_parasitics -ext_model_file $::env(CHECK_RULES)
write_spef ${stem}_fill.spef

# VIEWS
# The chip's macros are timed by their Liberty, the partition among them, as sign-off times the chip.
read_liberty $corner_lib($corner)
if {$level eq "lrp_chip"} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_$io_corner($corner).lib
  foreach master $sram_masters {
    read_liberty $sram_root/lib/${master}_$sram_corner($corner).lib
  }
  read_liberty $::env(CHECK_LANES_LIB)
  read_liberty views/lrp_ptmon_$corner.lib
  read_liberty views/bondpad_70x70.lib
}

# CONSTRAINTS
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc constraints/$level.sdc

# The functional mode must take the grade's period, or the check would time another grade under its name.
if {$mode eq "func"} {
  set clk_period [get_property [get_clocks CLK] period]
  if {abs($clk_period - $::env(CHECK_PERIOD)) > 0.0005} {
    puts [format "FAIL %s: the constraints give CLK %.3f ns, not the grade's %s ns" $name $clk_period $::env(CHECK_PERIOD)]
    exit 1
  }
}

# TIMING
# total capacitance of the signal nets in pF
proc total_capacitance {spef} {
  set file [open $spef]
  set scale 1.0
  set total 0.0
  while {[gets $file line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.]+)\s+(\S+)} $line -> value unit]} {
      set scale [expr {$value * [dict get {FF 1e-3 PF 1.0 NF 1e3} [string toupper $unit]]}]
    } elseif {[string match {\*D_NET *} $line]} {
      set total [expr {$total + [lindex $line 2] * $scale}]
    }
  }
  close $file
  return $total
}

proc worst {delay} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    return {}
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return [list [get_property $worst slack] \
    "[get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]"]
}

foreach kind {bare fill} {
  read_spef ${stem}_$kind.spef
  dict set capacitance $kind [total_capacitance ${stem}_$kind.spef]
  dict set result $kind [list max [worst max] min [worst min]]
}
set bare [dict get $capacitance bare]
set filled [dict get $capacitance fill]
puts [format "parasitics: %.3f pF without fill, %.3f pF with fill (%+.1f%%), rules %s" $bare $filled \
  [expr {100.0 * ($filled - $bare) / $bare}] [file tail $::env(CHECK_RULES)]]

# VERDICT
set failures 0
if {$filled <= $bare} {
  puts "FAIL $name: the extraction added no capacitance for the fill"
  incr failures
}
foreach {check delay} {setup max hold min} {
  set with [dict get $result fill $delay]
  set without [dict get $result bare $delay]
  if {$with eq "" || $without eq ""} {
    puts "FAIL $name $check: no path found"
    incr failures
    continue
  }
  lassign $with slack path
  set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
  if {$slack < 0} {
    incr failures
  }
  puts [format "%s %s %-5s WNS %7.3f ns, %7.3f ns without fill  %s" $verdict $name $check $slack \
    [lindex $without 0] $path]
}
exit [expr {$failures > 0}]
