# Constraints and wire values, read after the design is linked or loaded

read_sdc $::env(FLOW_SDC)
source $rc_script
set_dont_use $dont_use_cells
