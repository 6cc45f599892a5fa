name,figure,value
ste_tile,bench_node_cycles,6356
ste_tile,bench_search_from_ns,7286
ste_tile,bench_search_read_beats_per_cycle,0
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
ste_tile_1100,bench_node_cycles,6356
ste_tile_1100,bench_search_from_ns,6623
ste_tile_1100,bench_search_read_beats_per_cycle,0
ste_tile_1100,bench_search_to_ns,11721
ste_tile_1100,cell_area_um2,4593.33
ste_tile_1100,core_area_um2,24863
ste_tile_1100,die_area_um2,25548.8
ste_tile_1100,excepted_endpoints,128
ste_tile_1100,exceptions,6
ste_tile_1100,hold_slack_ns,0.005423
ste_tile_1100,max_delays_ns,0.909
ste_tile_1100,period_ns,0.909
ste_tile_1100,power_mw,60.5584
ste_tile_1100,search_window_ns,5098
ste_tile_1100,setup_slack_ns,0.063556
ste_tile_1100,synth_cells,22441
ste_tile_1100,timed_endpoints,28008
ste_tile_1100,wire_length_um,319678
ste_tile_lp,bench_node_cycles,6356
ste_tile_lp,bench_search_from_ns,7286
ste_tile_lp,bench_search_read_beats_per_cycle,0
ste_tile_lp,bench_search_to_ns,12894
ste_tile_lp,cell_area_um2,4546.61
ste_tile_lp,core_area_um2,24863
ste_tile_lp,die_area_um2,25548.8
ste_tile_lp,excepted_endpoints,128
ste_tile_lp,exceptions,6
ste_tile_lp,hold_slack_ns,0.006013
ste_tile_lp,max_delays_ns,1
ste_tile_lp,period_ns,1
ste_tile_lp,power_less_estimates_mw,21.9871
ste_tile_lp,power_mw,54.9871
ste_tile_lp,search_window_ns,5608
ste_tile_lp,setup_slack_ns,0.059956
ste_tile_lp,synth_cells,22232
ste_tile_lp,timed_endpoints,28008
ste_tile_lp,wire_length_um,312457
ste_tile_spare,bench_node_cycles,6356
ste_tile_spare,bench_search_from_ns,7286
ste_tile_spare,bench_search_read_beats_per_cycle,0
ste_tile_spare,bench_search_to_ns,12894
ste_tile_spare,cell_area_um2,4576.41
ste_tile_spare,core_area_um2,24863
ste_tile_spare,die_area_um2,25548.8
ste_tile_spare,excepted_endpoints,128
ste_tile_spare,exceptions,6
ste_tile_spare,hold_slack_ns,0.006012
ste_tile_spare,max_delays_ns,1
ste_tile_spare,period_ns,1
ste_tile_spare,power_less_estimates_mw,21.9878
ste_tile_spare,power_mw,54.9878
ste_tile_spare,search_window_ns,5608
ste_tile_spare,setup_slack_ns,0.059946
ste_tile_spare,synth_cells,22232
ste_tile_spare,timed_endpoints,28008
ste_tile_spare,wire_length_um,312668
ste_tile_w256,bench_node_cycles,6356
ste_tile_w256,bench_search_from_ns,7286
ste_tile_w256,bench_search_read_beats_per_cycle,0
ste_tile_w256,bench_search_to_ns,12894
ste_tile_w256,cell_area_um2,5479.46
ste_tile_w256,core_area_um2,26120.8
ste_tile_w256,die_area_um2,41225.2
ste_tile_w256,excepted_endpoints,128
ste_tile_w256,exceptions,6
ste_tile_w256,hold_slack_ns,0.009399
ste_tile_w256,max_delays_ns,1
ste_tile_w256,period_ns,1
ste_tile_w256,power_mw,67.3714
ste_tile_w256,search_window_ns,5608
ste_tile_w256,setup_slack_ns,0.093348
ste_tile_w256,synth_cells,26449
ste_tile_w256,timed_endpoints,37304
ste_tile_w256,wire_length_um,388830
ste_trk,bench_max_outstanding_reads,64
ste_trk,bench_node_cycles,6346
ste_trk,bench_peak_beam_toggle_pct,50.01
ste_trk,bench_peak_from_ns,15282
ste_trk,bench_peak_read_beats_per_cycle,0.3146
ste_trk,bench_peak_to_ns,17596
ste_trk,bench_tile_node_cycles,6373
ste_trk,bench_volume_cycles,14489
ste_trk,cell_area_um2,5343.67
ste_trk,core_area_um2,63544.2
ste_trk,die_area_um2,288959
ste_trk,excepted_endpoints,6512
ste_trk,exceptions,16
ste_trk,hold_slack_ns,0.006567
ste_trk,max_delays_ns,1
ste_trk,period_ns,1
ste_trk,power_mw,634.895
ste_trk,setup_slack_ns,0.091383
ste_trk,synth_cells,17607
ste_trk,timed_endpoints,45048
ste_trk,wire_length_um,1.43426e+06
ste_trk_1100,bench_lost_runs_load_spacing,578
ste_trk_1100,bench_lost_runs_node_cycles,6414
ste_trk_1100,bench_max_outstanding_reads,64
ste_trk_1100,bench_node_cycles,6342
ste_trk_1100,bench_peak_beam_toggle_pct,49.96
ste_trk_1100,bench_peak_from_ns,14928
ste_trk_1100,bench_peak_read_beats_per_cycle,0.3145
ste_trk_1100,bench_peak_to_ns,17015
ste_trk_1100,bench_tile_node_cycles,6369
ste_trk_1100,bench_volume_cycles,14494
ste_trk_1100,cell_area_um2,5318.33
ste_trk_1100,core_area_um2,63544.2
ste_trk_1100,die_area_um2,288959
ste_trk_1100,excepted_endpoints,6482
ste_trk_1100,exceptions,16
ste_trk_1100,hold_slack_ns,0.005374
ste_trk_1100,max_delays_ns,0.909
ste_trk_1100,peak_window_ns,2087
ste_trk_1100,period_ns,0.909
ste_trk_1100,power_mw,531.106
ste_trk_1100,setup_slack_ns,0.056799
ste_trk_1100,synth_cells,17547
ste_trk_1100,timed_endpoints,45030
ste_trk_1100,wire_length_um,1.42779e+06
ste_trk_eco,bench_lost_runs_load_spacing,578
ste_trk_eco,bench_lost_runs_node_cycles,6414
ste_trk_eco,bench_max_outstanding_reads,64
ste_trk_eco,bench_node_cycles,6342
ste_trk_eco,bench_peak_beam_toggle_pct,50.01
ste_trk_eco,bench_peak_from_ns,15300
ste_trk_eco,bench_peak_read_beats_per_cycle,0.3145
ste_trk_eco,bench_peak_to_ns,17596
ste_trk_eco,bench_tile_node_cycles,6369
ste_trk_eco,bench_volume_cycles,14495
ste_trk_eco,cell_area_um2,5351.6
ste_trk_eco,core_area_um2,63544.2
ste_trk_eco,die_area_um2,288959
ste_trk_eco,excepted_endpoints,6482
ste_trk_eco,exceptions,16
ste_trk_eco,hold_slack_ns,0.006562
ste_trk_eco,max_delays_ns,1
ste_trk_eco,period_ns,1
ste_trk_eco,power_mw,634.896
ste_trk_eco,setup_slack_ns,0.087376
ste_trk_eco,synth_cells,17541
ste_trk_eco,timed_endpoints,45030
ste_trk_eco,wire_length_um,1.44319e+06
ste_trk_lp,bench_lost_runs_load_spacing,578
ste_trk_lp,bench_lost_runs_node_cycles,6414
ste_trk_lp,bench_max_outstanding_reads,64
ste_trk_lp,bench_node_cycles,6342
ste_trk_lp,bench_peak_beam_toggle_pct,50.01
ste_trk_lp,bench_peak_from_ns,15300
ste_trk_lp,bench_peak_read_beats_per_cycle,0.3145
ste_trk_lp,bench_peak_to_ns,17596
ste_trk_lp,bench_tile_node_cycles,6369
ste_trk_lp,bench_volume_cycles,14495
ste_trk_lp,cell_area_um2,5351.6
ste_trk_lp,core_area_um2,63544.2
ste_trk_lp,die_area_um2,288959
ste_trk_lp,excepted_endpoints,6482
ste_trk_lp,exceptions,16
ste_trk_lp,hold_slack_ns,0.006562
ste_trk_lp,max_delays_ns,1
ste_trk_lp,peak_window_ns,2296
ste_trk_lp,period_ns,1
ste_trk_lp,power_mw,482.433
ste_trk_lp,setup_slack_ns,0.087376
ste_trk_lp,synth_cells,17461
ste_trk_lp,timed_endpoints,45030
ste_trk_lp,wire_length_um,1.44319e+06
ste_trk_metal,bench_lost_runs_load_spacing,578
ste_trk_metal,bench_lost_runs_node_cycles,6414
ste_trk_metal,bench_max_outstanding_reads,64
ste_trk_metal,bench_node_cycles,6342
ste_trk_metal,bench_peak_beam_toggle_pct,50.01
ste_trk_metal,bench_peak_from_ns,15300
ste_trk_metal,bench_peak_read_beats_per_cycle,0.3145
ste_trk_metal,bench_peak_to_ns,17596
ste_trk_metal,bench_tile_node_cycles,6369
ste_trk_metal,bench_volume_cycles,14495
ste_trk_metal,cell_area_um2,5384.6
ste_trk_metal,core_area_um2,63544.2
ste_trk_metal,die_area_um2,288959
ste_trk_metal,excepted_endpoints,6482
ste_trk_metal,exceptions,16
ste_trk_metal,hold_slack_ns,0.00656
ste_trk_metal,max_delays_ns,1
ste_trk_metal,peak_window_ns,2296
ste_trk_metal,period_ns,1
ste_trk_metal,power_mw,482.44
ste_trk_metal,setup_slack_ns,0.087359
ste_trk_metal,synth_cells,17528
ste_trk_metal,timed_endpoints,45030
ste_trk_metal,wire_length_um,1.44366e+06
ste_trk_spare,bench_lost_runs_load_spacing,578
ste_trk_spare,bench_lost_runs_node_cycles,6414
ste_trk_spare,bench_max_outstanding_reads,64
ste_trk_spare,bench_node_cycles,6342
ste_trk_spare,bench_peak_beam_toggle_pct,50.01
ste_trk_spare,bench_peak_from_ns,15300
ste_trk_spare,bench_peak_read_beats_per_cycle,0.3145
ste_trk_spare,bench_peak_to_ns,17596
ste_trk_spare,bench_tile_node_cycles,6369
ste_trk_spare,bench_volume_cycles,14495
ste_trk_spare,cell_area_um2,5384.6
ste_trk_spare,core_area_um2,63544.2
ste_trk_spare,die_area_um2,288959
ste_trk_spare,excepted_endpoints,6482
ste_trk_spare,exceptions,16
ste_trk_spare,hold_slack_ns,0.006562
ste_trk_spare,max_delays_ns,1
ste_trk_spare,peak_window_ns,2296
ste_trk_spare,period_ns,1
ste_trk_spare,power_mw,482.439
ste_trk_spare,setup_slack_ns,0.087377
ste_trk_spare,synth_cells,17461
ste_trk_spare,timed_endpoints,45030
ste_trk_spare,wire_length_um,1.44338e+06
ste_trk_w256,bench_lost_runs_load_spacing,578
ste_trk_w256,bench_lost_runs_node_cycles,6414
ste_trk_w256,bench_max_outstanding_reads,64
ste_trk_w256,bench_node_cycles,6342
ste_trk_w256,bench_peak_beam_toggle_pct,50.01
ste_trk_w256,bench_peak_from_ns,15300
ste_trk_w256,bench_peak_read_beats_per_cycle,0.3145
ste_trk_w256,bench_peak_to_ns,17596
ste_trk_w256,bench_tile_node_cycles,6369
ste_trk_w256,bench_volume_cycles,14495
ste_trk_w256,cell_area_um2,7252.28
ste_trk_w256,core_area_um2,79827.1
ste_trk_w256,die_area_um2,435972
ste_trk_w256,excepted_endpoints,6588
ste_trk_w256,exceptions,16
ste_trk_w256,hold_slack_ns,-0.000433
ste_trk_w256,max_delays_ns,1
ste_trk_w256,peak_window_ns,2296
ste_trk_w256,period_ns,1
ste_trk_w256,power_mw,584.047
ste_trk_w256,setup_slack_ns,-0.005407
ste_trk_w256,synth_cells,21342
ste_trk_w256,timed_endpoints,51822
ste_trk_w256,wire_length_um,1.9115e+06
