# FLOORPLAN
# The floorplan derives the die from the pad ring and the cell and macro area until the outline is fixed
# at the derivative's RTL freeze.
set die_side ""

# MACROS
set timestamp_sram RM_IHPSG13_1P_1024x16_c2_bm_bist
