# FLOORPLAN
# The outline fixed at the derivative's RTL freeze: the area-limited die of its first synthesis after
# the scan swap (1,401,013 um2 of cells and macros at 52%), 2,399.9 um rounded up to 10 um
set die_side 2400

# MACROS
set timestamp_sram RM_IHPSG13_1P_1024x16_c2_bm_bist
