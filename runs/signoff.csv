name,figure,value
lrp_chip,bench_pixel_cycles,14336
lrp_chip,bench_short_pixel_cycles,1035
lrp_chip,cell_area_um2,376470
lrp_chip,core_area_um2,2.65491e+06
lrp_chip,die_area_um2,5.4756e+06
lrp_chip,excepted_endpoints,242
lrp_chip,exceptions,15
lrp_chip,hold_slack_ns,0.075598
lrp_chip,max_delays_ns,44.666
lrp_chip,period_ns,8.333
lrp_chip,power_mw,24.4454
lrp_chip,setup_slack_ns,0.250843
lrp_chip,synth_cells,12231
lrp_chip,timed_endpoints,24606
lrp_chip,wire_length_um,1.30409e+06
lrp_chip_metal_revision_1,bench_pixel_cycles,14336
lrp_chip_metal_revision_1,bench_short_pixel_cycles,1035
lrp_chip_metal_revision_1,cell_area_um2,389129
lrp_chip_metal_revision_1,core_area_um2,2.65491e+06
lrp_chip_metal_revision_1,die_area_um2,5.4756e+06
lrp_chip_metal_revision_1,excepted_endpoints,242
lrp_chip_metal_revision_1,exceptions,15
lrp_chip_metal_revision_1,hold_slack_ns,0.063039
lrp_chip_metal_revision_1,max_delays_ns,44.666
lrp_chip_metal_revision_1,period_ns,8.333
lrp_chip_metal_revision_1,power_mw,47.2163
lrp_chip_metal_revision_1,setup_slack_ns,0.216719
lrp_chip_metal_revision_1,synth_cells,17305
lrp_chip_metal_revision_1,timed_endpoints,24082
lrp_chip_metal_revision_1,wire_length_um,1.48524e+06
lrp_lanes,bench_pixel_cycles,14336
lrp_lanes,bench_short_pixel_cycles,1035
lrp_lanes,cell_area_um2,435278
lrp_lanes,core_area_um2,625696
lrp_lanes,die_area_um2,640000
lrp_lanes,excepted_endpoints,0
lrp_lanes,exceptions,2
lrp_lanes,hold_slack_ns,0.05257
lrp_lanes,period_ns,8.333
lrp_lanes,power_mw,7.02837
lrp_lanes,setup_slack_ns,1.23567
lrp_lanes,synth_cells,16148
lrp_lanes,timed_endpoints,38913
lrp_lanes,wire_length_um,988523
