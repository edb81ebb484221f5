# FLOORPLAN
# The outline fixed at the derivative's RTL freeze: the area-limited die of its first synthesis after
# the scan swap (1,401,013 um2 of cells and macros at 52%), 2,399.9 um rounded up to 10 um
set die_side 2400

# MACROS
set timestamp_sram RM_IHPSG13_1P_1024x16_c2_bm_bist

# CLOCK TREE
# The derivative's placement gathers the RES pad registers at the south end of the east pads, up to
# 1.1 mm from the northern ones, which put RES_D_5 1.21 ns behind RES_CLK at slow. The clock tree script
# then moves each beside its pad.
set res_registers_at_pads 1

# In the test modes the derivative's SPI registers are clocked 1.39 ns ahead of the mean CLK arrival at
# the port registers at slow, over sign-off's 1.2 ns, since the RES registers beside their pads lengthen
# that mean. A delay cell in place of the released buffer moves them later in the test modes alone.
set spi_test_delay_cell sg13g2_dlygate4sd1_1
