# PAD RING
# Pads in bond order, west and east from south to north, south and north from west to east. Supply pads
# carry no port and are named by side.
set pads_west {
  TS_D_0 TS_D_1 TS_D_2 TS_D_3 TS_D_4 TS_D_5 TS_D_6 TS_D_7 TS_VLD
  vdd_west TS_CLK vss_west
  TS_D_8 TS_D_9 TS_D_10 TS_D_11 TS_D_12 TS_D_13 TS_D_14 TS_D_15
}
set pads_east {
  IRQ iovss_east_0 iovdd_east_0 RES_D_0 RES_D_1 RES_D_2 RES_D_3
  vss_east RES_CLK vdd_east
  RES_D_4 RES_D_5 RES_D_6 RES_D_7 RES_VLD iovdd_east_1 iovss_east_1
}
set pads_south {
  TEST_MODE SCAN_EN iovss_south iovdd_south RST_N vss_south CLK vdd_south
  SCLK SPI_CS_N SPI_MOSI SPI_MISO
}
set pads_north {
  vdd_north vss_north iovdd_north iovss_north MON_A MON_B
}
set pad_pitch 80.0
set corner_side 180.0
# The bond pad and the seal ring lie outside the I/O cells.
set pad_ring_offset 140.0
# Core VDD and I/O VDD pads break contact spacing (Cnt.b) where they abut another pad, so each gets a
# filler on both sides.
set spaced_pads {sg13g2_IOPadVdd sg13g2_IOPadIOVdd}
set spacer_width 5.0
set spacer_cell sg13g2_Filler1000
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set bond_pad bondpad_70x70

# FLOORPLAN
# The core ring runs in the gap between the pad ring and the core.
set ring_gap 35.0
set keepout_side 400.0
set utilization_target 0.52
# Repair after the outline is fixed adds buffers, which the placed design may spend.
set placement_growth 0.02
# The outline of release 1.0, fixed at RTL freeze, so that the pads and the bond map stay where they are
set die_side 2340
set channel 40.0
set west_strip 120.0
set east_strip 120.0
# Height of the channel between the two rows of a bank group, which holds the registers at the SRAM pins
set pin_channel 97.0
set row_halo 4.0

# POWER
set ring_width 10.0
set ring_spacing 5.0
set ring_offset 5.0
set rail_width 0.44
set metal5_width 2.2
set metal5_pitch 75.6
set top1_width 5.0
set top1_pitch 100.0
set top1_offset 50.0
set top2_width 5.0
set top2_pitch 100.0
set top2_offset 50.0

# PLACEMENT
set place_density 0.60
set scan_chains 8

# SPARE CELLS
# Islands are chosen once the logic is placed, with every logic cell within the plan's reach of a spare
# of each kind, which leaves room for legalization. Cells that legalization then moves beyond the reach
# get islands from the reserve, as do those that the tree and the test-mode hold repair add out of reach.
# The budget is 2.85% of release-6's 17,395 final logic cells. The strip in front of the RES pads stays
# free for the pad multiplexers, delay cells and pad registers that the clock tree script sets there.
set spare_budget 510
# The large islands, which alone hold the and-or, tie-high, second inverter and buffer, are made before
# the budget runs out, so that every kind stands somewhere on the chip.
set spare_large_least 3
set spare_reserve 18
set spare_plan_reach 95
set spare_reach 98
set spare_step 20
set spare_clearance $row_halo
set spare_pad_patterns {u_pad_RES_*}
set spare_pad_depth 40
set spare_later_pads {u_pad_RES_CLK}

# CLOCK TREE
# The RES pad registers stay where placement put them, which in the released layout is beside their pads.
set res_registers_at_pads 0
# The RES_CLK_DIV divider stays on a leaf of the CLK tree (see the clock tree script).
set res_divider_first_level 0
set cts_cluster_size 8
set cts_cluster_diameter 120
set cts_buffer_distance 400
set gate_copy_span 400
# Delay cells at the SCLK root, about 2.0 ns at slow (see the clock tree script)
set sclk_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1}
set spi_test_delay_cell sg13g2_buf_1
set res_clk_delay_cell sg13g2_dlygate4sd1_1
# Delay cells in front of the clock gates of the registers that take the SRAMs' read data, about 0.54
# and 0.28 ns at slow, which widen the SRAM tree's lead (see the clock tree script)
set sram_capture_delays {
  u_core/u_engine/score_hold*.u_score_held_gate/u_cell sg13g2_dlygate4sd3_1
  u_core/u_engine/ts_hold*.u_ts_held_gate/u_cell       sg13g2_dlygate4sd2_1
}
# Hold into the SRAMs' data and address pins needs this margin at the fast corner.
set hold_margin 0.1
# Extra test-mode hold margin on the timestamp inputs, in ns (see the test-mode hold script)
set timestamp_hold_extra 0.05

# ROUTING
set layer_adjustment {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15}

# ECO
# The routed database is repaired again when hold falls under the target at either corner's extraction.
set eco_hold_target 0.08
set eco_hold_margin 0.1

# DERIVATIVE
# A derivative's own values replace those above.
if {[info exists ::env(FLOW_DERIVATIVE_SETTINGS)]} {
  source $::env(FLOW_DERIVATIVE_SETTINGS)
}
