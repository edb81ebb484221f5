source flow/common/setup.tcl
source flow/lrp_lanes/settings.tcl

read_db $::env(FLOW_IN).odb
source flow/common/timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# TREE
# The Liberty fan-out limit of 8 binds the clock nets too, so leaf clusters hold 8 sinks at most.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance
set_propagated_clock [all_clocks]

# BUDGETS BEHIND THE TREE
# The constraints are read again so that the port delays count from the mean arrival of the tree.
set ::clock_tree_built 1
source flow/common/timing.tcl

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout cap slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
