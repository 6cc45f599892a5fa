name,figure,value
ste_tile,bench_node_cycles,6356
ste_tile,bench_search_from_ns,7286
ste_tile,bench_search_to_ns,12894
ste_tile,cell_area_um2,4514.43
ste_tile,core_area_um2,24863
ste_tile,die_area_um2,25548.8
ste_tile,excepted_endpoints,128
ste_tile,exceptions,6
ste_tile,hold_slack_ns,0.005759
ste_tile,max_delays_ns,1
ste_tile,period_ns,1
ste_tile,power_mw,74.0445
ste_tile,setup_slack_ns,0.061273
ste_tile,synth_cells,22374
ste_tile,timed_endpoints,27988
ste_tile,wire_length_um,302585
