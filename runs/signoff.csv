name,figure,value
cpe_lane,bench_symbols_per_cycle,64
cpe_lane,cell_area_um2,2434.07
cpe_lane,core_area_um2,4911.94
cpe_lane,die_area_um2,4911.94
cpe_lane,excepted_endpoints,0
cpe_lane,exceptions,2
cpe_lane,hold_slack_ns,0.010151
cpe_lane,period_ns,0.888889
cpe_lane,power_mw,24.4044
cpe_lane,setup_slack_ns,0.023409
cpe_lane,synth_cells,15326
cpe_lane,timed_endpoints,8170
cpe_lane,wire_length_um,68027.6
