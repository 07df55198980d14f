name,figure,value
sinr_tile,cell_area_um2,2336.9
sinr_tile,core_area_um2,3162.69
sinr_tile,die_area_um2,3415.34
sinr_tile,excepted_endpoints,0
sinr_tile,exceptions,2
sinr_tile,hold_slack_ns,0.001707
sinr_tile,period_ns,0.678168
sinr_tile,power_mw,16.6065
sinr_tile,setup_slack_ns,0.029521
sinr_tile,synth_cells,15119
sinr_tile,timed_endpoints,7140
sinr_tile,wire_length_um,66424.6
sinr_top,bench_channel_update_cycles,2580
sinr_top,bench_group_chunks,8
sinr_top,bench_group_cycles,1152
sinr_top,cell_area_um2,10772.3
sinr_top,core_area_um2,133305
sinr_top,die_area_um2,136675
sinr_top,excepted_endpoints,0
sinr_top,exceptions,2
sinr_top,group_cycles_per_chunk,144
sinr_top,hold_slack_ns,0.001535
sinr_top,period_ns,0.678168
sinr_top,power_mw,242.541
sinr_top,setup_slack_ns,0.060222
sinr_top,synth_cells,44601
sinr_top,timed_endpoints,101502
sinr_top,wire_length_um,1.22688e+06
sinr_top_eco1,bench_channel_update_cycles,2580
sinr_top_eco1,bench_group_chunks,8
sinr_top_eco1,bench_group_cycles,1152
sinr_top_eco1,cell_area_um2,10826.3
sinr_top_eco1,core_area_um2,133305
sinr_top_eco1,die_area_um2,136675
sinr_top_eco1,excepted_endpoints,0
sinr_top_eco1,exceptions,2
sinr_top_eco1,group_cycles_per_chunk,144
sinr_top_eco1,hold_slack_ns,0.001512
sinr_top_eco1,period_ns,0.678168
sinr_top_eco1,power_mw,305.523
sinr_top_eco1,setup_slack_ns,0.059424
sinr_top_eco1,synth_cells,44507
sinr_top_eco1,timed_endpoints,101318
sinr_top_eco1,wire_length_um,1.24386e+06
