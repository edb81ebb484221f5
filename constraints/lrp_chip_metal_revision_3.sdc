set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}

# RESET
# RST_N reaches the first stage of the weight SRAM's spare synchronizer at its D pin, and takes the bound
# of the chip's own synchronizers, one CLK period. The test modes hold RST_N, so the bound is functional.
if {$mode eq "func"} {
  set_max_delay [get_property [get_clocks CLK] period] -ignore_clock_latency -from [get_ports RST_N] \
    -to [get_pins spare_021_flop/D]
}
