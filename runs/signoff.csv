name,figure,value
saloum_lane,bench_search_cycles,17028
saloum_lane,cell_area_um2,3429.42
saloum_lane,core_area_um2,4890.13
saloum_lane,die_area_um2,4999.66
saloum_lane,excepted_endpoints,194
saloum_lane,exceptions,11
saloum_lane,hold_slack_ns,-0.105917
saloum_lane,max_delays_ns,1
saloum_lane,period_ns,1
saloum_lane,power_mw,11.5691
saloum_lane,setup_slack_ns,-0.060066
saloum_lane,synth_cells,20957
saloum_lane,timed_endpoints,9754
saloum_lane,wire_length_um,115992
