name,figure,value
cpe_lane,bench_symbols_per_cycle,64
cpe_lane,cell_area_um2,2887.51
cpe_lane,core_area_um2,5852.53
cpe_lane,die_area_um2,5852.53
cpe_lane,excepted_endpoints,0
cpe_lane,exceptions,2
cpe_lane,hold_slack_ns,0.010489
cpe_lane,period_ns,0.888889
cpe_lane,power_mw,26.0202
cpe_lane,setup_slack_ns,0.032883
cpe_lane,synth_cells,18500
cpe_lane,timed_endpoints,8364
cpe_lane,wire_length_um,82101.6
cpe_lane-1200,bench_symbols_per_cycle,64
cpe_lane-1200,cell_area_um2,2887.51
cpe_lane-1200,core_area_um2,5852.53
cpe_lane-1200,die_area_um2,5852.53
cpe_lane-1200,excepted_endpoints,0
cpe_lane-1200,exceptions,2
cpe_lane-1200,hold_slack_ns,0.010489
cpe_lane-1200,period_ns,0.833333
cpe_lane-1200,power_mw,27.5253
cpe_lane-1200,setup_slack_ns,0.015105
cpe_lane-1200,synth_cells,18500
cpe_lane-1200,timed_endpoints,8364
cpe_lane-1200,wire_length_um,82101.6
cpe_top,bench_symbols_per_cycle,64
cpe_top,cell_area_um2,6641.16
cpe_top,core_area_um2,84025.6
cpe_top,die_area_um2,84053.5
cpe_top,excepted_endpoints,936
cpe_top,exceptions,22
cpe_top,hold_slack_ns,0.010874
cpe_top,max_delays_ns,0.888889
cpe_top,period_ns,0.888889
cpe_top,power_mw,342.12
cpe_top,setup_slack_ns,0.033778
cpe_top,synth_cells,30200
cpe_top,timed_endpoints,29134
cpe_top,wire_length_um,472497
cpe_top-1200,bench_symbols_per_cycle,64
cpe_top-1200,cell_area_um2,6641.16
cpe_top-1200,core_area_um2,84025.6
cpe_top-1200,die_area_um2,84053.5
cpe_top-1200,excepted_endpoints,936
cpe_top-1200,exceptions,22
cpe_top-1200,hold_slack_ns,0.010874
cpe_top-1200,max_delays_ns,0.833333
cpe_top-1200,period_ns,0.833333
cpe_top-1200,power_mw,361.432
cpe_top-1200,setup_slack_ns,0.016
cpe_top-1200,synth_cells,30200
cpe_top-1200,timed_endpoints,29134
cpe_top-1200,wire_length_um,472497
