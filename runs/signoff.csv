name,figure,value
ral_lane,bench_sustained_from_ns,2007.1
ral_lane,bench_sustained_to_ns,4871.2
ral_lane,bench_transform_interval_cycles,2.2884
ral_lane,cell_area_um2,6728.64
ral_lane,core_area_um2,11572.6
ral_lane,die_area_um2,11676.8
ral_lane,excepted_endpoints,478
ral_lane,exceptions,14
ral_lane,hold_slack_ns,8.7e-05
ral_lane,max_delays_ns,0.8
ral_lane,period_ns,0.8889
ral_lane,power_mw,16.1564
ral_lane,setup_slack_ns,0.036451
ral_lane,synth_cells,41346
ral_lane,timed_endpoints,30069
ral_lane,wire_length_um,158040
ral_top,bench_sustained_from_ns,2007.1
ral_top,bench_sustained_to_ns,4871.2
ral_top,bench_transform_interval_cycles,2.2884
ral_top,cell_area_um2,12645.1
ral_top,core_area_um2,160991
ral_top,die_area_um2,165135
ral_top,excepted_endpoints,342
ral_top,exceptions,17
ral_top,hold_slack_ns,0.00863
ral_top,max_delays_ns,0.8
ral_top,period_ns,0.8889
ral_top,power_mw,198.579
ral_top,setup_slack_ns,0.005145
ral_top,synth_cells,55877
ral_top,timed_endpoints,71483
ral_top,wire_length_um,979291
