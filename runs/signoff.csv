name,figure,value
cpe_lane,bench_symbols_per_cycle,64
cpe_lane,cell_area_um2,2871.36
cpe_lane,core_area_um2,5852.53
cpe_lane,die_area_um2,5852.53
cpe_lane,excepted_endpoints,0
cpe_lane,exceptions,2
cpe_lane,hold_slack_ns,0.011589
cpe_lane,period_ns,0.888889
cpe_lane,power_mw,25.9762
cpe_lane,setup_slack_ns,0.033019
cpe_lane,synth_cells,18500
cpe_lane,timed_endpoints,8364
cpe_lane,wire_length_um,82407.3
cpe_lane-1200,bench_symbols_per_cycle,64
cpe_lane-1200,cell_area_um2,2871.36
cpe_lane-1200,core_area_um2,5852.53
cpe_lane-1200,die_area_um2,5852.53
cpe_lane-1200,excepted_endpoints,0
cpe_lane-1200,exceptions,2
cpe_lane-1200,hold_slack_ns,0.011589
cpe_lane-1200,period_ns,0.833333
cpe_lane-1200,power_mw,27.4785
cpe_lane-1200,setup_slack_ns,0.009292
cpe_lane-1200,synth_cells,18500
cpe_lane-1200,timed_endpoints,8364
cpe_lane-1200,wire_length_um,82407.3
cpe_top,bench_symbols_per_cycle,64
cpe_top,cell_area_um2,7126.16
cpe_top,core_area_um2,84025.6
cpe_top,die_area_um2,84053.5
cpe_top,excepted_endpoints,930
cpe_top,exceptions,24
cpe_top,hold_slack_ns,0.010646
cpe_top,max_delays_ns,3.77778
cpe_top,period_ns,0.888889
cpe_top,power_mw,342.488
cpe_top,setup_slack_ns,0.025155
cpe_top,synth_cells,29950
cpe_top,timed_endpoints,29090
cpe_top,wire_length_um,496050
cpe_top-1200,bench_symbols_per_cycle,64
cpe_top-1200,cell_area_um2,7126.16
cpe_top-1200,core_area_um2,84025.6
cpe_top-1200,die_area_um2,84053.5
cpe_top-1200,excepted_endpoints,930
cpe_top-1200,exceptions,24
cpe_top-1200,hold_slack_ns,0.010646
cpe_top-1200,max_delays_ns,3.66667
cpe_top-1200,period_ns,0.833333
cpe_top-1200,power_mw,361.825
cpe_top-1200,setup_slack_ns,0.007377
cpe_top-1200,synth_cells,29950
cpe_top-1200,timed_endpoints,29090
cpe_top-1200,wire_length_um,496050
