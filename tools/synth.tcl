# gatesyn script: gatesyn tools/synth.tcl
# Inputs come from the environment that tools.mk sets: SYNTH_TOP, SYNTH_RTL (sources), SYNTH_SDC,
# SYNTH_KEEP (modules kept whole), SYNTH_RESET (reset ports), SYNTH_OUT (folder) and THREADS, and where
# the design holds macros, SYNTH_LIBS (their Liberty), SYNTH_BLACKBOX (modules kept as instances, each
# declared by a source) and SYNTH_SEPARATOR (joins the levels of flat names; a dot by default).
# SYNTH_DEFINES holds NAME=VALUE words that the RTL is read with, for a derivative of the design.

source flow/common/platform.tcl
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(THREADS)

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

# LIBRARY
# The cells' Liberty comes first, since the first file sets the units.
read_liberty $corner_lib(slow)
foreach library [env_list SYNTH_LIBS] {
  read_liberty $library
}
set_dont_use -quiet [concat $dont_use_pads $dont_use_cells]
# Wire load from the LEF: the Liberty's own wire load model more than doubles the area of a large block.
read_lef -tech $tech_lef
read_lef -library $cell_lef
set_tie_cells -high $tie_high -low $tie_low -per_port

# DESIGN
# Registers keep their names and are neither joined nor dropped when they are equal or constant from reset,
# so the register-by-register check against the RTL stays possible.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$::env(SYNTH_RESET) ne ""} {
  set_reset_inputs $::env(SYNTH_RESET)
}
if {$::env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy -ports {*}$::env(SYNTH_KEEP)
}
if {[info exists ::env(SYNTH_SEPARATOR)]} {
  set_flatten_separator $::env(SYNTH_SEPARATOR)
}
foreach module [env_list SYNTH_BLACKBOX] {
  read_rtl -blackbox $module
}
set defines {}
foreach define [env_list SYNTH_DEFINES] {
  lappend defines -define $define
}
read_rtl -top $top {*}$defines {*}$::env(SYNTH_RTL)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -effort high -stages $out/stages

# RESULTS
write_netlist $out/$top.v
report_cell_usage -flat
report_design_area
report_checks -path_count 10 -group_path_count 10
report_wns
report_tns
