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
# With the RES registers beside their pads, the RES_CLK_DIV tree reached them 3.593 ns after the CLK pad
# at slow, over the 3.5 ns budget, with the divider on a leaf of the CLK tree. The divider takes CLK from
# the tree's first level instead.
set res_divider_first_level 1

# In the test modes the derivative's SPI registers are clocked 1.39 ns ahead of the mean CLK arrival at
# the port registers at slow, over sign-off's 1.2 ns, since the RES registers beside their pads lengthen
# that mean. A delay cell in place of the released buffer moves them later in the test modes alone.
set spi_test_delay_cell sg13g2_dlygate4sd1_1

# SCLK ROOT DELAY
# That delay cell makes the test-mode hold repair put about 1.6 ns of delay cells on SPI_MOSI, which its
# functional setup pays: +0.027 ns at slow by sign-off's extraction and -0.006 ns with the metal fill
# extracted (derivative-signoff-3). The last of the delay cells at the SCLK root is the larger one, which
# moves the SPI registers' functional edge about 0.2 ns later; the test modes take CLK at the mux's other
# input, and MISO has about 14 ns to spare.
set sclk_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1}
