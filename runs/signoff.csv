name,figure,value
rdl_lane,bench_cycles,3840
rdl_lane,bench_lookup_latency_cycles,6
rdl_lane,bench_lookup_latency_spread_cycles,0
rdl_lane,bench_lookups_per_cycle,3.501
rdl_lane,bench_race_update_latency_cycles,11
rdl_lane,bench_stash_waiting_lookups_per_cycle,3.5
rdl_lane,bench_update_latency_cycles,11
rdl_lane,bench_workload_end_ns,6518
rdl_lane,bench_workload_start_ns,2677
rdl_lane,cell_area_um2,1979.05
rdl_lane,core_area_um2,13111.2
rdl_lane,die_area_um2,13959.5
rdl_lane,excepted_endpoints,0
rdl_lane,exceptions,2
rdl_lane,hold_slack_ns,0.007161
rdl_lane,period_ns,1
rdl_lane,power_mw,28.0663
rdl_lane,setup_slack_ns,0.111936
rdl_lane,synth_cells,7670
rdl_lane,timed_endpoints,15620
rdl_lane,wire_length_um,121602
rdl_lane_compact,bench_cycles,3840
rdl_lane_compact,bench_lookup_latency_cycles,6
rdl_lane_compact,bench_lookup_latency_spread_cycles,0
rdl_lane_compact,bench_lookups_per_cycle,3.501
rdl_lane_compact,bench_race_update_latency_cycles,11
rdl_lane_compact,bench_stash_waiting_lookups_per_cycle,3.5
rdl_lane_compact,bench_update_latency_cycles,11
rdl_lane_compact,bench_workload_end_ns,6518
rdl_lane_compact,bench_workload_start_ns,2677
rdl_lane_compact,cell_area_um2,1987.92
rdl_lane_compact,core_area_um2,10132.5
rdl_lane_compact,die_area_um2,10883.9
rdl_lane_compact,excepted_endpoints,0
rdl_lane_compact,exceptions,2
rdl_lane_compact,hold_slack_ns,0.006993
rdl_lane_compact,period_ns,1
rdl_lane_compact,power_mw,27.9897
rdl_lane_compact,setup_slack_ns,0.090726
rdl_lane_compact,synth_cells,7670
rdl_lane_compact,timed_endpoints,15620
rdl_lane_compact,wire_length_um,115163
rdl_lane_fast,bench_cycles,3840
rdl_lane_fast,bench_lookup_latency_cycles,6
rdl_lane_fast,bench_lookup_latency_spread_cycles,0
rdl_lane_fast,bench_lookups_per_cycle,3.501
rdl_lane_fast,bench_race_update_latency_cycles,11
rdl_lane_fast,bench_stash_waiting_lookups_per_cycle,3.5
rdl_lane_fast,bench_update_latency_cycles,11
rdl_lane_fast,bench_workload_end_ns,5980
rdl_lane_fast,bench_workload_start_ns,2484
rdl_lane_fast,cell_area_um2,1998.2
rdl_lane_fast,core_area_um2,10132.5
rdl_lane_fast,die_area_um2,10883.9
rdl_lane_fast,excepted_endpoints,0
rdl_lane_fast,exceptions,2
rdl_lane_fast,hold_slack_ns,0.006745
rdl_lane_fast,period_ns,0.909
rdl_lane_fast,power_mw,29.3665
rdl_lane_fast,setup_slack_ns,0.06556
rdl_lane_fast,synth_cells,7670
rdl_lane_fast,timed_endpoints,15620
rdl_lane_fast,wire_length_um,116824
rdl_sequencer,bench_cycles,3840
rdl_sequencer,bench_lookup_latency_cycles,6
rdl_sequencer,bench_lookup_latency_spread_cycles,0
rdl_sequencer,bench_lookups_per_cycle,3.501
rdl_sequencer,bench_race_update_latency_cycles,11
rdl_sequencer,bench_stash_waiting_lookups_per_cycle,3.5
rdl_sequencer,bench_update_latency_cycles,11
rdl_sequencer,bench_workload_end_ns,6518
rdl_sequencer,bench_workload_start_ns,2677
rdl_sequencer,cell_area_um2,2609.43
rdl_sequencer,core_area_um2,15480.5
rdl_sequencer,die_area_um2,16049.7
rdl_sequencer,excepted_endpoints,0
rdl_sequencer,exceptions,2
rdl_sequencer,hold_slack_ns,0.009118
rdl_sequencer,period_ns,1
rdl_sequencer,power_mw,50.5527
rdl_sequencer,setup_slack_ns,0.074098
rdl_sequencer,synth_cells,12780
rdl_sequencer,timed_endpoints,16398
rdl_sequencer,wire_length_um,180071
rdl_sequencer_capacity,bench_cycles,3840
rdl_sequencer_capacity,bench_lookup_latency_cycles,6
rdl_sequencer_capacity,bench_lookup_latency_spread_cycles,0
rdl_sequencer_capacity,bench_lookups_per_cycle,3.501
rdl_sequencer_capacity,bench_race_update_latency_cycles,11
rdl_sequencer_capacity,bench_stash_waiting_lookups_per_cycle,3.5
rdl_sequencer_capacity,bench_update_latency_cycles,11
rdl_sequencer_capacity,bench_workload_end_ns,6522
rdl_sequencer_capacity,bench_workload_start_ns,2681
rdl_sequencer_capacity,cell_area_um2,2673.69
rdl_sequencer_capacity,core_area_um2,15480.5
rdl_sequencer_capacity,die_area_um2,16049.7
rdl_sequencer_capacity,excepted_endpoints,0
rdl_sequencer_capacity,exceptions,2
rdl_sequencer_capacity,hold_slack_ns,0.010135
rdl_sequencer_capacity,period_ns,1
rdl_sequencer_capacity,power_mw,50.685
rdl_sequencer_capacity,setup_slack_ns,0.070128
rdl_sequencer_capacity,synth_cells,12923
rdl_sequencer_capacity,timed_endpoints,16518
rdl_sequencer_capacity,wire_length_um,201589
rdl_sequencer_compact,bench_cycles,3840
rdl_sequencer_compact,bench_lookup_latency_cycles,6
rdl_sequencer_compact,bench_lookup_latency_spread_cycles,0
rdl_sequencer_compact,bench_lookups_per_cycle,3.501
rdl_sequencer_compact,bench_race_update_latency_cycles,11
rdl_sequencer_compact,bench_stash_waiting_lookups_per_cycle,3.5
rdl_sequencer_compact,bench_update_latency_cycles,11
rdl_sequencer_compact,bench_workload_end_ns,6518
rdl_sequencer_compact,bench_workload_start_ns,2677
rdl_sequencer_compact,cell_area_um2,2625.67
rdl_sequencer_compact,core_area_um2,12031.6
rdl_sequencer_compact,die_area_um2,12518.7
rdl_sequencer_compact,excepted_endpoints,0
rdl_sequencer_compact,exceptions,2
rdl_sequencer_compact,hold_slack_ns,0.009975
rdl_sequencer_compact,period_ns,1
rdl_sequencer_compact,power_mw,50.6454
rdl_sequencer_compact,setup_slack_ns,0.092538
rdl_sequencer_compact,synth_cells,12780
rdl_sequencer_compact,timed_endpoints,16398
rdl_sequencer_compact,wire_length_um,173396
rdl_sequencer_fast,bench_cycles,3840
rdl_sequencer_fast,bench_lookup_latency_cycles,6
rdl_sequencer_fast,bench_lookup_latency_spread_cycles,0
rdl_sequencer_fast,bench_lookups_per_cycle,3.501
rdl_sequencer_fast,bench_race_update_latency_cycles,11
rdl_sequencer_fast,bench_stash_waiting_lookups_per_cycle,3.5
rdl_sequencer_fast,bench_update_latency_cycles,11
rdl_sequencer_fast,bench_workload_end_ns,5980
rdl_sequencer_fast,bench_workload_start_ns,2484
rdl_sequencer_fast,cell_area_um2,2631.37
rdl_sequencer_fast,core_area_um2,12031.6
rdl_sequencer_fast,die_area_um2,12518.7
rdl_sequencer_fast,excepted_endpoints,0
rdl_sequencer_fast,exceptions,2
rdl_sequencer_fast,hold_slack_ns,0.004086
rdl_sequencer_fast,period_ns,0.909
rdl_sequencer_fast,power_mw,53.7932
rdl_sequencer_fast,setup_slack_ns,0.052551
rdl_sequencer_fast,synth_cells,12780
rdl_sequencer_fast,timed_endpoints,16398
rdl_sequencer_fast,wire_length_um,173002
rdl_unit,bench_cycles,3840
rdl_unit,bench_lookup_latency_cycles,6
rdl_unit,bench_lookup_latency_spread_cycles,0
rdl_unit,bench_lookups_per_cycle,3.501
rdl_unit,bench_race_update_latency_cycles,11
rdl_unit,bench_stash_waiting_lookups_per_cycle,3.5
rdl_unit,bench_update_latency_cycles,11
rdl_unit,bench_workload_end_ns,6518
rdl_unit,bench_workload_start_ns,2677
rdl_unit,cell_area_um2,2123.93
rdl_unit,core_area_um2,101337
rdl_unit,die_area_um2,102746
rdl_unit,excepted_endpoints,332
rdl_unit,exceptions,8
rdl_unit,hold_slack_ns,0.007913
rdl_unit,max_delays_ns,1
rdl_unit,period_ns,1
rdl_unit,power_mw,168.995
rdl_unit,setup_slack_ns,0.074941
rdl_unit,synth_cells,7082
rdl_unit,timed_endpoints,18080
rdl_unit,wire_length_um,268320
rdl_unit_capacity,bench_cycles,3840
rdl_unit_capacity,bench_lookup_latency_cycles,6
rdl_unit_capacity,bench_lookup_latency_spread_cycles,0
rdl_unit_capacity,bench_lookups_per_cycle,3.501
rdl_unit_capacity,bench_race_update_latency_cycles,11
rdl_unit_capacity,bench_stash_waiting_lookups_per_cycle,3.5
rdl_unit_capacity,bench_update_latency_cycles,11
rdl_unit_capacity,bench_workload_end_ns,6522
rdl_unit_capacity,bench_workload_start_ns,2681
rdl_unit_capacity,cell_area_um2,2123.93
rdl_unit_capacity,core_area_um2,101337
rdl_unit_capacity,die_area_um2,102746
rdl_unit_capacity,excepted_endpoints,332
rdl_unit_capacity,exceptions,8
rdl_unit_capacity,hold_slack_ns,0.007913
rdl_unit_capacity,max_delays_ns,1
rdl_unit_capacity,period_ns,1
rdl_unit_capacity,power_mw,169.128
rdl_unit_capacity,setup_slack_ns,0.074941
rdl_unit_capacity,synth_cells,6986
rdl_unit_capacity,timed_endpoints,18080
rdl_unit_capacity,wire_length_um,268354
rdl_unit_compact,bench_cycles,3840
rdl_unit_compact,bench_lookup_latency_cycles,6
rdl_unit_compact,bench_lookup_latency_spread_cycles,0
rdl_unit_compact,bench_lookups_per_cycle,3.501
rdl_unit_compact,bench_race_update_latency_cycles,11
rdl_unit_compact,bench_stash_waiting_lookups_per_cycle,3.5
rdl_unit_compact,bench_update_latency_cycles,11
rdl_unit_compact,bench_workload_end_ns,6518
rdl_unit_compact,bench_workload_start_ns,2677
rdl_unit_compact,cell_area_um2,2074.22
rdl_unit_compact,core_area_um2,82943.2
rdl_unit_compact,die_area_um2,84218.7
rdl_unit_compact,excepted_endpoints,332
rdl_unit_compact,exceptions,8
rdl_unit_compact,hold_slack_ns,0.009528
rdl_unit_compact,max_delays_ns,1
rdl_unit_compact,period_ns,1
rdl_unit_compact,power_mw,168.548
rdl_unit_compact,setup_slack_ns,0.082088
rdl_unit_compact,synth_cells,6986
rdl_unit_compact,timed_endpoints,18080
rdl_unit_compact,wire_length_um,262458
rdl_unit_eco,bench_cycles,3840
rdl_unit_eco,bench_lookup_latency_cycles,6
rdl_unit_eco,bench_lookup_latency_spread_cycles,0
rdl_unit_eco,bench_lookups_per_cycle,3.501
rdl_unit_eco,bench_race_update_latency_cycles,11
rdl_unit_eco,bench_stash_waiting_lookups_per_cycle,3.5
rdl_unit_eco,bench_update_latency_cycles,11
rdl_unit_eco,bench_workload_end_ns,6518
rdl_unit_eco,bench_workload_start_ns,2677
rdl_unit_eco,cell_area_um2,2123.93
rdl_unit_eco,core_area_um2,101337
rdl_unit_eco,die_area_um2,102746
rdl_unit_eco,excepted_endpoints,332
rdl_unit_eco,exceptions,8
rdl_unit_eco,hold_slack_ns,0.007913
rdl_unit_eco,max_delays_ns,1
rdl_unit_eco,period_ns,1
rdl_unit_eco,power_mw,168.995
rdl_unit_eco,setup_slack_ns,0.074941
rdl_unit_eco,synth_cells,6986
rdl_unit_eco,timed_endpoints,18080
rdl_unit_eco,wire_length_um,268354
rdl_unit_fast,bench_cycles,3840
rdl_unit_fast,bench_lookup_latency_cycles,6
rdl_unit_fast,bench_lookup_latency_spread_cycles,0
rdl_unit_fast,bench_lookups_per_cycle,3.501
rdl_unit_fast,bench_race_update_latency_cycles,11
rdl_unit_fast,bench_stash_waiting_lookups_per_cycle,3.5
rdl_unit_fast,bench_update_latency_cycles,11
rdl_unit_fast,bench_workload_end_ns,5980
rdl_unit_fast,bench_workload_start_ns,2484
rdl_unit_fast,cell_area_um2,2053.55
rdl_unit_fast,core_area_um2,82943.2
rdl_unit_fast,die_area_um2,84218.7
rdl_unit_fast,excepted_endpoints,332
rdl_unit_fast,exceptions,8
rdl_unit_fast,hold_slack_ns,0.017581
rdl_unit_fast,max_delays_ns,0.909
rdl_unit_fast,period_ns,0.909
rdl_unit_fast,power_mw,177.97
rdl_unit_fast,setup_slack_ns,0.040628
rdl_unit_fast,synth_cells,6986
rdl_unit_fast,timed_endpoints,18080
rdl_unit_fast,wire_length_um,284904
rdl_unit_ready,bench_cycles,3840
rdl_unit_ready,bench_lookup_latency_cycles,6
rdl_unit_ready,bench_lookup_latency_spread_cycles,0
rdl_unit_ready,bench_lookups_per_cycle,3.501
rdl_unit_ready,bench_race_update_latency_cycles,11
rdl_unit_ready,bench_stash_waiting_lookups_per_cycle,3.5
rdl_unit_ready,bench_update_latency_cycles,11
rdl_unit_ready,bench_workload_end_ns,6522
rdl_unit_ready,bench_workload_start_ns,2681
rdl_unit_ready,cell_area_um2,2126.06
rdl_unit_ready,core_area_um2,101337
rdl_unit_ready,die_area_um2,102746
rdl_unit_ready,excepted_endpoints,332
rdl_unit_ready,exceptions,8
rdl_unit_ready,hold_slack_ns,0.007913
rdl_unit_ready,max_delays_ns,1
rdl_unit_ready,period_ns,1
rdl_unit_ready,power_mw,169.14
rdl_unit_ready,setup_slack_ns,0.071607
rdl_unit_ready,synth_cells,6983
rdl_unit_ready,timed_endpoints,18080
rdl_unit_ready,wire_length_um,269088
rdl_unit_ready_compact,bench_cycles,3840
rdl_unit_ready_compact,bench_lookup_latency_cycles,6
rdl_unit_ready_compact,bench_lookup_latency_spread_cycles,0
rdl_unit_ready_compact,bench_lookups_per_cycle,3.501
rdl_unit_ready_compact,bench_race_update_latency_cycles,11
rdl_unit_ready_compact,bench_stash_waiting_lookups_per_cycle,3.5
rdl_unit_ready_compact,bench_update_latency_cycles,11
rdl_unit_ready_compact,bench_workload_end_ns,6522
rdl_unit_ready_compact,bench_workload_start_ns,2681
rdl_unit_ready_compact,cell_area_um2,2076.31
rdl_unit_ready_compact,core_area_um2,82943.2
rdl_unit_ready_compact,die_area_um2,84218.7
rdl_unit_ready_compact,excepted_endpoints,332
rdl_unit_ready_compact,exceptions,8
rdl_unit_ready_compact,hold_slack_ns,0.009528
rdl_unit_ready_compact,max_delays_ns,1
rdl_unit_ready_compact,period_ns,1
rdl_unit_ready_compact,power_mw,168.563
rdl_unit_ready_compact,setup_slack_ns,0.083444
rdl_unit_ready_compact,synth_cells,6983
rdl_unit_ready_compact,timed_endpoints,18080
rdl_unit_ready_compact,wire_length_um,263057
rdl_unit_ready_fast,bench_cycles,3840
rdl_unit_ready_fast,bench_lookup_latency_cycles,6
rdl_unit_ready_fast,bench_lookup_latency_spread_cycles,0
rdl_unit_ready_fast,bench_lookups_per_cycle,3.501
rdl_unit_ready_fast,bench_race_update_latency_cycles,11
rdl_unit_ready_fast,bench_stash_waiting_lookups_per_cycle,3.5
rdl_unit_ready_fast,bench_update_latency_cycles,11
rdl_unit_ready_fast,bench_workload_end_ns,5972
rdl_unit_ready_fast,bench_workload_start_ns,2481
rdl_unit_ready_fast,cell_area_um2,2055.52
rdl_unit_ready_fast,core_area_um2,82943.2
rdl_unit_ready_fast,die_area_um2,84218.7
rdl_unit_ready_fast,excepted_endpoints,332
rdl_unit_ready_fast,exceptions,8
rdl_unit_ready_fast,hold_slack_ns,0.013101
rdl_unit_ready_fast,max_delays_ns,0.909
rdl_unit_ready_fast,period_ns,0.909
rdl_unit_ready_fast,power_mw,177.971
rdl_unit_ready_fast,setup_slack_ns,0.038496
rdl_unit_ready_fast,synth_cells,6983
rdl_unit_ready_fast,timed_endpoints,18080
rdl_unit_ready_fast,wire_length_um,285530
