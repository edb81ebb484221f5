set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift capture}} {
  error "lrp_chip.sdc: unknown mode $mode"
}
set test [expr {$mode ne "func"}]

# MODE PINS
# Test modes clock every domain from CLK through its clock mux and bypass the reset synchronizers.
set_case_analysis $test [get_ports TEST_MODE]
# Scan enable is high only while shifting
set_case_analysis [expr {$mode eq "shift"}] [get_ports SCAN_EN]
# The tester holds RST_N released while it shifts and captures, so no test pattern runs through the
# reset tree and its direct paths are timed in the functional mode alone.
if {$test} {
  set_case_analysis 1 [get_ports RST_N]
}

# CLOCKS
# CLK_PERIOD (a Tcl or environment variable) sets the functional CLK period of a speed grade: 8.333 ns,
# the specification's 120 MHz, unless it is given. Every functional bound below follows it. The test
# modes run at 25 MHz in every grade.
set func_period 8.333
if {[info exists ::env(CLK_PERIOD)]} {
  set func_period $::env(CLK_PERIOD)
}
if {[info exists ::CLK_PERIOD]} {
  set func_period $::CLK_PERIOD
}
if {![string is double -strict $func_period] || $func_period <= 0.0 || $func_period > 8.333} {
  error "lrp_chip.sdc: CLK_PERIOD $func_period is no period of 8.333 ns or shorter"
}
if {$test} {
  set clk_period 40.0
} else {
  set clk_period $func_period
}
create_clock -name CLK -period $clk_period [get_ports CLK]
if {!$test} {
  create_clock -name TS_CLK -period 10.0 [get_ports TS_CLK]
  create_clock -name SCLK -period 40.0 [get_ports SCLK]
}

# The divider register drives a kit buffer, whose output carries the divided clock. A generated clock on
# the register's own output stops the clock tree builder.
set divider_out [get_pins u_core/u_result_port/u_clock_buffer/u_cell/X]
create_generated_clock -name RES_CLK_DIV -source [get_ports CLK] -divide_by 2 $divider_out
create_generated_clock -name RES_CLK -source $divider_out -master_clock RES_CLK_DIV -divide_by 1 [get_ports RES_CLK]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# UNCERTAINTY AND DERATES
if {$test} {
  set_clock_uncertainty -setup 1.2 [get_clocks CLK]
  set_clock_uncertainty -setup 2.4 [get_clocks {RES_CLK_DIV RES_CLK}]
} else {
  set_clock_uncertainty -setup 0.25 [get_clocks CLK]
  set_clock_uncertainty -setup 0.30 [get_clocks TS_CLK]
  set_clock_uncertainty -setup 1.2 [get_clocks SCLK]
  set_clock_uncertainty -setup 0.5 [get_clocks {RES_CLK_DIV RES_CLK}]
}
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The analog pads' Liberty counts as a typical view only, which takes 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_cells {u_pad_MON_A u_pad_MON_B}]
set_timing_derate -late 1.10 -cell_delay [get_cells {u_pad_MON_A u_pad_MON_B}]

# BOARD
set_load 10.0 [all_outputs]
set_input_transition 0.5 [get_ports {CLK TS_CLK SCLK}]
set_input_transition 1.0 [get_ports {RST_N TS_VLD TS_D[*] SPI_CS_N SPI_MOSI TEST_MODE SCAN_EN}]

if {$test} {
  # TEST PORTS
  set outside [expr {0.4 * $clk_period}]
  set test_inputs [get_ports {RST_N TS_CLK TS_VLD TS_D[*] SCLK SPI_CS_N SPI_MOSI TEST_MODE SCAN_EN}]
  set test_outputs [get_ports {RES_D[*] RES_VLD IRQ SPI_MISO}]
  set_input_delay -clock CLK -max $outside $test_inputs
  set_input_delay -clock CLK -min 0.0 $test_inputs
  set_output_delay -clock CLK -max $outside $test_outputs
  set_output_delay -clock CLK -min 0.0 $test_outputs
} else {
  # TIMESTAMP PORT
  set_input_delay -clock TS_CLK -max 4.5 [get_ports {TS_D[*] TS_VLD}]
  set_input_delay -clock TS_CLK -min 1.0 [get_ports {TS_D[*] TS_VLD}]

  # RESULT PORT
  # The board samples on the RES_CLK edge after the launch. The minimum of 1.0 ns lets data lead the
  # forwarded clock at the pads by 1.0 ns at most.
  set_output_delay -clock RES_CLK -max 7.5 [get_ports {RES_D[*] RES_VLD}]
  set_output_delay -clock RES_CLK -min 1.0 [get_ports {RES_D[*] RES_VLD}]

  # SPI PORT
  # The master changes MOSI and CS_N on SCLK falling and samples MISO on SCLK rising.
  set_input_delay -clock SCLK -clock_fall -max 18.0 [get_ports {SPI_MOSI SPI_CS_N}]
  set_input_delay -clock SCLK -clock_fall -min 0.0 [get_ports {SPI_MOSI SPI_CS_N}]
  set_output_delay -clock SCLK -max 18.0 [get_ports SPI_MISO]
  set_output_delay -clock SCLK -min 0.0 [get_ports SPI_MISO]

  # RESET
  # RST_N asserts asynchronously and is released through the synchronizers of CLK and TS_CLK, so only its
  # delay to their stages is bounded. The test-mode bypass behind each synchronizer is a kit multiplexer,
  # which TEST_MODE at 0 closes to RST_N. The SCLK registers that RST_N clears directly hold their reset
  # value until a frame reaches its 7th SCLK edge, and the shift state stays in reset while SPI_CS_N is
  # high, so their release meets no SCLK edge. They take the same bound. RST_N has no input delay, so
  # there is no hold relation to cut.
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports RST_N] \
    -to [get_pins {u_core/u_clk_reset_sync/stage*/RESET_B u_core/u_ts_reset_sync/stage*/RESET_B}]
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports RST_N] -to [get_clocks SCLK]
  # Where the weight SRAM's reset is clocked, RST_N is the data of its synchronizer's first flop, and
  # takes the same bound into CLK.
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports RST_N] -to [get_clocks CLK]

  # INTERRUPT
  # The host reads IRQ as a level on a clock of its own, so only the flop-to-pad path into 10 pF is bounded.
  # IRQ has no output delay and so no hold check.
  set_max_delay 10.0 -ignore_clock_latency -to [get_ports IRQ]

  # TS_CLK TO CLK
  # The domains meet in the timestamp FIFO: Gray pointers, and flop storage read after the pointer has
  # crossed. One CLK period keeps the pointer bits within a cycle of each other. The bound also covers
  # the scan lockup latches that end the TS_CLK chain segments, whose paths into the next segment's scan
  # inputs exist in the functional mode but are never selected with SCAN_EN at 0.
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks TS_CLK] -to [get_clocks CLK]
  set_false_path -hold -from [get_clocks TS_CLK] -to [get_clocks CLK] ;# asynchronous clocks
  # The read pointer goes back to the write side, bounded for the same reason, and the CLK domain's reset
  # release is synchronized into TS_CLK so that the write side leaves reset after the read side.
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks CLK] -to [get_clocks TS_CLK]
  set_false_path -hold -from [get_clocks CLK] -to [get_clocks TS_CLK] ;# asynchronous clocks

  # SCLK TO CLK
  # Toggle requests whose address and data are held until the toggle has crossed. The scan lockup latches
  # that end the SCLK chain segments reach the next segment's scan inputs here too, unselected with
  # SCAN_EN at 0. The SPI_CS_N bound below takes precedence at the SPI_CS_N synchronizer.
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks SCLK] -to [get_clocks CLK]
  set_false_path -hold -from [get_clocks SCLK] -to [get_clocks CLK] ;# asynchronous clocks
  # Read data and acknowledge go back to the SPI side, held under the same handshake. The release of
  # spi_lock crosses into SCLK through a two-flop synchronizer that the frame's enable samples once.
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks CLK] -to [get_clocks SCLK]
  set_false_path -hold -from [get_clocks CLK] -to [get_clocks SCLK] ;# asynchronous clocks
  # SPI_CS_N also reaches the CLK synchronizer that clears the SPI lock. Its board delay counts against
  # SCLK, so the bound is that delay plus one CLK period.
  set_max_delay [expr {18.0 + $clk_period}] -ignore_clock_latency -from [get_ports SPI_CS_N] -to [get_clocks CLK]
}

# REVISION TIE CELLS
# Each metal revision bit keeps both cells of its tie pair, one of them unloaded, so that a metal-only
# change can move the bit's net to the other cell. Repair would otherwise merge tie cells that lie near
# one another and drop the unloaded ones.
set_dont_touch [get_cells u_core/u_reg_file/u_metal_bit_*/u_tie_*]
