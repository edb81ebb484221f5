# Sign-off sets SIGNOFF_MODE to func, shift or capture. The layout flow leaves it unset and gets the
# functional clock with scan_en free, so shift paths are repaired for hold alongside the functional ones.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode layout
}
if {$mode ni {func shift capture layout}} {
  error "lrp_lanes.sdc: unknown mode $mode"
}

# CLOCK
# CLK_PERIOD (a Tcl or environment variable) sets the functional period of a speed grade: 8.333 ns, the
# specification's 120 MHz, unless it is given. The port budgets below are shares of it.
set func_period 8.333
if {[info exists ::env(CLK_PERIOD)]} {
  set func_period $::env(CLK_PERIOD)
}
if {[info exists ::CLK_PERIOD]} {
  set func_period $::CLK_PERIOD
}
if {![string is double -strict $func_period] || $func_period <= 0.0 || $func_period > 8.333} {
  error "lrp_lanes.sdc: CLK_PERIOD $func_period is no period of 8.333 ns or shorter"
}
if {$mode in {shift capture}} {
  set period 40.0
  set setup_uncertainty 1.2
} else {
  set period $func_period
  set setup_uncertainty 0.25
}
create_clock -name CLK -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks CLK]
set_clock_uncertainty -hold 0.05 [get_clocks CLK]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST MODES
# scan_en is held as the tester holds it in each mode, so that each mode times only the flop inputs
# that it uses: 0 in func and capture (D), 1 in shift (SCD).
if {$mode in {func capture}} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# PORT ENVIRONMENT
set data_inputs [get_ports -filter "direction == input" {rst_n bc_* ph_* cfg_* wt_* sc_pair* scan_*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.02 [all_outputs]
set_max_fanout 8 [current_design]

# PORT BUDGETS
# Delays are shares of the period outside the partition, counted from the mean clock arrival at its
# registers, so they follow the tree once it is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival CLK]

proc budget {direction share ports} {
  upvar outside outside period period
  set delay [expr {$share * $period}]
  if {$direction eq "in"} {
    set_input_delay {*}$outside -max $delay $ports
    set_input_delay {*}$outside -min 0.0 $ports
  } else {
    set_output_delay {*}$outside -max $delay $ports
    set_output_delay {*}$outside -min 0.0 $ports
  }
}

# Functional ports are budgeted only in the modes with the functional clock. In test modes every port
# has 40% of the scan period outside, as at the chip's pins.
if {$mode in {shift capture}} {
  budget in 0.40 $data_inputs
  budget out 0.40 [all_outputs]
} else {
  # broadcast from the S2 registers beside the timestamp banks
  budget in 0.30 [get_ports {bc_*}]
  # shadow writes from the phase generator and the table loader
  budget in 0.40 [get_ports {ph_* wt_*}]
  # period lengths from the register file, added to the S3 bin on the way into S4
  budget in 0.20 [get_ports {cfg_*}]
  # drain select from the sequencer, and the scores to the score store registers
  budget in 0.25 [get_ports {sc_pair*}]
  budget out 0.35 [get_ports {sc_even* sc_odd*}]
  # synchronized reset from the core
  budget in 0.30 [get_ports {rst_n}]
  # scan ports are constrained here too, since their flops are timed in every mode
  budget in 0.40 [get_ports {scan_in* scan_en}]
  budget out 0.40 [get_ports {scan_out*}]
}
