name,figure,value
lrp_chip,bench_pixel_cycles,14336
lrp_chip,bench_short_pixel_cycles,1035
lrp_chip,cell_area_um2,369934
lrp_chip,core_area_um2,2.65491e+06
lrp_chip,die_area_um2,5.4756e+06
lrp_chip,excepted_endpoints,244
lrp_chip,exceptions,16
lrp_chip,hold_slack_ns,0.099479
lrp_chip,max_delays_ns,44.666
lrp_chip,period_ns,8.333
lrp_chip,power_mw,24.5414
lrp_chip,setup_slack_ns,0.19627
lrp_chip,synth_cells,12535
lrp_chip,timed_endpoints,24585
lrp_chip,wire_length_um,1.33165e+06
lrp_chip-150mhz,bench_pixel_cycles,14336
lrp_chip-150mhz,bench_short_pixel_cycles,1035
lrp_chip-150mhz,cell_area_um2,369934
lrp_chip-150mhz,core_area_um2,2.65491e+06
lrp_chip-150mhz,die_area_um2,5.4756e+06
lrp_chip-150mhz,excepted_endpoints,244
lrp_chip-150mhz,exceptions,16
lrp_chip-150mhz,hold_slack_ns,0.099479
lrp_chip-150mhz,max_delays_ns,41.334
lrp_chip-150mhz,period_ns,6.667
lrp_chip-150mhz,power_mw,30.2848
lrp_chip-150mhz,setup_slack_ns,0.19627
lrp_chip-150mhz,synth_cells,12535
lrp_chip-150mhz,timed_endpoints,24585
lrp_chip-150mhz,wire_length_um,1.33165e+06
lrp_chip_1k,bench_pixel_cycles,14336
lrp_chip_1k,bench_pixel_cycles_1024,57344
lrp_chip_1k,bench_short_pixel_cycles,1035
lrp_chip_1k,cell_area_um2,382561
lrp_chip_1k,core_area_um2,2.85485e+06
lrp_chip_1k,die_area_um2,5.76e+06
lrp_chip_1k,excepted_endpoints,245
lrp_chip_1k,exceptions,16
lrp_chip_1k,hold_slack_ns,0.109481
lrp_chip_1k,max_delays_ns,44.666
lrp_chip_1k,period_ns,8.333
lrp_chip_1k,power_mw,25.1979
lrp_chip_1k,setup_slack_ns,0.127155
lrp_chip_1k,synth_cells,12441
lrp_chip_1k,timed_endpoints,24822
lrp_chip_1k,wire_length_um,1.3488e+06
lrp_chip_metal_revision_1,bench_pixel_cycles,14336
lrp_chip_metal_revision_1,bench_short_pixel_cycles,1035
lrp_chip_metal_revision_1,cell_area_um2,369934
lrp_chip_metal_revision_1,core_area_um2,2.65491e+06
lrp_chip_metal_revision_1,die_area_um2,5.4756e+06
lrp_chip_metal_revision_1,excepted_endpoints,242
lrp_chip_metal_revision_1,exceptions,15
lrp_chip_metal_revision_1,hold_slack_ns,0.099479
lrp_chip_metal_revision_1,max_delays_ns,44.666
lrp_chip_metal_revision_1,period_ns,8.333
lrp_chip_metal_revision_1,power_mw,24.5414
lrp_chip_metal_revision_1,setup_slack_ns,0.19627
lrp_chip_metal_revision_1,synth_cells,12556
lrp_chip_metal_revision_1,timed_endpoints,24585
lrp_chip_metal_revision_1,wire_length_um,1.33164e+06
lrp_chip_metal_revision_2,bench_pixel_cycles,14336
lrp_chip_metal_revision_2,bench_short_pixel_cycles,1035
lrp_chip_metal_revision_2,cell_area_um2,369934
lrp_chip_metal_revision_2,core_area_um2,2.65491e+06
lrp_chip_metal_revision_2,die_area_um2,5.4756e+06
lrp_chip_metal_revision_2,excepted_endpoints,242
lrp_chip_metal_revision_2,exceptions,15
lrp_chip_metal_revision_2,hold_slack_ns,0.09947
lrp_chip_metal_revision_2,max_delays_ns,44.666
lrp_chip_metal_revision_2,period_ns,8.333
lrp_chip_metal_revision_2,power_mw,24.5505
lrp_chip_metal_revision_2,setup_slack_ns,0.19627
lrp_chip_metal_revision_2,synth_cells,12549
lrp_chip_metal_revision_2,timed_endpoints,24592
lrp_chip_metal_revision_2,wire_length_um,1.33411e+06
lrp_chip_metal_revision_2-150mhz,bench_pixel_cycles,14336
lrp_chip_metal_revision_2-150mhz,bench_short_pixel_cycles,1035
lrp_chip_metal_revision_2-150mhz,cell_area_um2,369934
lrp_chip_metal_revision_2-150mhz,core_area_um2,2.65491e+06
lrp_chip_metal_revision_2-150mhz,die_area_um2,5.4756e+06
lrp_chip_metal_revision_2-150mhz,excepted_endpoints,242
lrp_chip_metal_revision_2-150mhz,exceptions,15
lrp_chip_metal_revision_2-150mhz,hold_slack_ns,0.09947
lrp_chip_metal_revision_2-150mhz,max_delays_ns,41.334
lrp_chip_metal_revision_2-150mhz,period_ns,6.667
lrp_chip_metal_revision_2-150mhz,power_mw,30.2963
lrp_chip_metal_revision_2-150mhz,setup_slack_ns,0.19627
lrp_chip_metal_revision_2-150mhz,synth_cells,12549
lrp_chip_metal_revision_2-150mhz,timed_endpoints,24592
lrp_chip_metal_revision_2-150mhz,wire_length_um,1.33411e+06
lrp_chip_metal_revision_3,bench_pixel_cycles,14336
lrp_chip_metal_revision_3,bench_short_pixel_cycles,1035
lrp_chip_metal_revision_3,cell_area_um2,369934
lrp_chip_metal_revision_3,core_area_um2,2.65491e+06
lrp_chip_metal_revision_3,die_area_um2,5.4756e+06
lrp_chip_metal_revision_3,excepted_endpoints,245
lrp_chip_metal_revision_3,exceptions,16
lrp_chip_metal_revision_3,hold_slack_ns,0.098872
lrp_chip_metal_revision_3,max_delays_ns,44.666
lrp_chip_metal_revision_3,period_ns,8.333
lrp_chip_metal_revision_3,power_mw,24.5652
lrp_chip_metal_revision_3,setup_slack_ns,0.196241
lrp_chip_metal_revision_3,synth_cells,12799
lrp_chip_metal_revision_3,timed_endpoints,24596
lrp_chip_metal_revision_3,wire_length_um,1.33875e+06
lrp_chip_metal_revision_3-150mhz,bench_pixel_cycles,14336
lrp_chip_metal_revision_3-150mhz,bench_short_pixel_cycles,1035
lrp_chip_metal_revision_3-150mhz,cell_area_um2,369934
lrp_chip_metal_revision_3-150mhz,core_area_um2,2.65491e+06
lrp_chip_metal_revision_3-150mhz,die_area_um2,5.4756e+06
lrp_chip_metal_revision_3-150mhz,excepted_endpoints,245
lrp_chip_metal_revision_3-150mhz,exceptions,16
lrp_chip_metal_revision_3-150mhz,hold_slack_ns,0.098872
lrp_chip_metal_revision_3-150mhz,max_delays_ns,41.334
lrp_chip_metal_revision_3-150mhz,period_ns,6.667
lrp_chip_metal_revision_3-150mhz,power_mw,30.3146
lrp_chip_metal_revision_3-150mhz,setup_slack_ns,0.196241
lrp_chip_metal_revision_3-150mhz,synth_cells,12799
lrp_chip_metal_revision_3-150mhz,timed_endpoints,24596
lrp_chip_metal_revision_3-150mhz,wire_length_um,1.33875e+06
lrp_lanes,bench_pixel_cycles,14336
lrp_lanes,bench_short_pixel_cycles,1035
lrp_lanes,cell_area_um2,439805
lrp_lanes,core_area_um2,625696
lrp_lanes,die_area_um2,640000
lrp_lanes,excepted_endpoints,0
lrp_lanes,exceptions,2
lrp_lanes,hold_slack_ns,0.058697
lrp_lanes,period_ns,8.333
lrp_lanes,power_mw,7.1184
lrp_lanes,setup_slack_ns,1.33207
lrp_lanes,synth_cells,16129
lrp_lanes,timed_endpoints,38913
lrp_lanes,wire_length_um,1.04316e+06
lrp_lanes-150mhz,bench_pixel_cycles,14336
lrp_lanes-150mhz,bench_short_pixel_cycles,1035
lrp_lanes-150mhz,cell_area_um2,439805
lrp_lanes-150mhz,core_area_um2,625696
lrp_lanes-150mhz,die_area_um2,640000
lrp_lanes-150mhz,excepted_endpoints,0
lrp_lanes-150mhz,exceptions,2
lrp_lanes-150mhz,hold_slack_ns,0.058697
lrp_lanes-150mhz,period_ns,6.667
lrp_lanes-150mhz,power_mw,8.80615
lrp_lanes-150mhz,setup_slack_ns,0.627099
lrp_lanes-150mhz,synth_cells,16129
lrp_lanes-150mhz,timed_endpoints,38913
lrp_lanes-150mhz,wire_length_um,1.04316e+06
lrp_lanes_1k,bench_pixel_cycles,14336
lrp_lanes_1k,bench_pixel_cycles_1024,57344
lrp_lanes_1k,bench_short_pixel_cycles,1035
lrp_lanes_1k,cell_area_um2,438392
lrp_lanes_1k,core_area_um2,625696
lrp_lanes_1k,die_area_um2,640000
lrp_lanes_1k,excepted_endpoints,0
lrp_lanes_1k,exceptions,2
lrp_lanes_1k,hold_slack_ns,0.059598
lrp_lanes_1k,period_ns,8.333
lrp_lanes_1k,power_mw,7.0058
lrp_lanes_1k,setup_slack_ns,1.13318
lrp_lanes_1k,synth_cells,16233
lrp_lanes_1k,timed_endpoints,39279
lrp_lanes_1k,wire_length_um,993052
