name,figure,value
sinr_tile,cell_area_um2,2322.16
sinr_tile,core_area_um2,3162.69
sinr_tile,die_area_um2,3415.34
sinr_tile,excepted_endpoints,0
sinr_tile,exceptions,2
sinr_tile,hold_slack_ns,0.008053
sinr_tile,period_ns,0.678168
sinr_tile,power_mw,3.10329
sinr_tile,setup_slack_ns,0.027742
sinr_tile,synth_cells,15119
sinr_tile,timed_endpoints,7076
sinr_tile,wire_length_um,66286.2
