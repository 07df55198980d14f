name,figure,value
sinr_tile,cell_area_um2,2304.72
sinr_tile,core_area_um2,3162.69
sinr_tile,die_area_um2,3415.34
sinr_tile,excepted_endpoints,0
sinr_tile,exceptions,2
sinr_tile,hold_slack_ns,0.002411
sinr_tile,period_ns,0.678168
sinr_tile,power_mw,16.3353
sinr_tile,setup_slack_ns,0.027191
sinr_tile,synth_cells,15119
sinr_tile,timed_endpoints,7076
sinr_tile,wire_length_um,66222.2
sinr_top,bench_channel_update_cycles,2580
sinr_top,bench_group_chunks,8
sinr_top,bench_group_cycles,1152
sinr_top,cell_area_um2,10629
sinr_top,core_area_um2,133305
sinr_top,die_area_um2,136675
sinr_top,excepted_endpoints,0
sinr_top,exceptions,2
sinr_top,group_cycles_per_chunk,144
sinr_top,hold_slack_ns,0.000852
sinr_top,period_ns,0.678168
sinr_top,power_mw,302.774
sinr_top,setup_slack_ns,0.064791
sinr_top,synth_cells,44285
sinr_top,timed_endpoints,100784
sinr_top,wire_length_um,1.22816e+06
sinr_top_eco1,bench_channel_update_cycles,2580
sinr_top_eco1,bench_group_chunks,8
sinr_top_eco1,bench_group_cycles,1152
sinr_top_eco1,cell_area_um2,10671.5
sinr_top_eco1,core_area_um2,133305
sinr_top_eco1,die_area_um2,136675
sinr_top_eco1,excepted_endpoints,0
sinr_top_eco1,exceptions,2
sinr_top_eco1,group_cycles_per_chunk,144
sinr_top_eco1,hold_slack_ns,0.001227
sinr_top_eco1,period_ns,0.678168
sinr_top_eco1,power_mw,302.839
sinr_top_eco1,setup_slack_ns,0.068294
sinr_top_eco1,synth_cells,44475
sinr_top_eco1,timed_endpoints,101052
sinr_top_eco1,wire_length_um,1.24029e+06
