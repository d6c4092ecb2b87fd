name,figure,value
cpe_lane,bench_symbols_per_cycle,64
cpe_lane,cell_area_um2,2659.55
cpe_lane,core_area_um2,5748.02
cpe_lane,die_area_um2,5748.02
cpe_lane,excepted_endpoints,0
cpe_lane,exceptions,2
cpe_lane,hold_slack_ns,0.013838
cpe_lane,period_ns,0.888889
cpe_lane,power_mw,25.1639
cpe_lane,setup_slack_ns,0.004528
cpe_lane,synth_cells,17091
cpe_lane,timed_endpoints,8364
cpe_lane,wire_length_um,80764.7
cpe_top,bench_symbols_per_cycle,64
cpe_top,cell_area_um2,6384.49
cpe_top,core_area_um2,83025.3
cpe_top,die_area_um2,83052.8
cpe_top,excepted_endpoints,930
cpe_top,exceptions,24
cpe_top,hold_slack_ns,0.008251
cpe_top,max_delays_ns,3.77778
cpe_top,period_ns,0.888889
cpe_top,power_mw,334.86
cpe_top,setup_slack_ns,0.003339
cpe_top,synth_cells,29762
cpe_top,timed_endpoints,29076
cpe_top,wire_length_um,444480
