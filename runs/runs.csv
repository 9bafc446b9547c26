run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,utilization_pct
first_placement,3f9fb0b,rdl_lane,place,-326.0,-9356.4,,3,,,7437,55
first_placement,3f9fb0b,rdl_sequencer,place,-608.5,-58360.7,,3,,,8761,57
first_placement,3f9fb0b,rdl_unit,place,-680.5,-4540.5,,11894,,,73992,73
placement_setup_repair,b2535fe,rdl_lane,place,75.4,0.0,-6.3,1,,8109,7456,55
placement_setup_repair,9b9cd53,rdl_sequencer,place,68.6,0.0,-1.9,2,,14066,8809,57
north_channel_sequencer_pins_only,9b9cd53,rdl_unit,place,12.4,0.0,-8.3,10988,,9498,,73
north_channel_rows_cleared_stages_in_middle_channel,9b9cd53,rdl_unit,place,-34.6,-35.0,-8.2,12917,,10204,,73
north_channel_blocked_for_placement_stages_in_middle_channel,9b9cd53,rdl_unit,place,23.0,0.0,-8.3,12715,,9695,,73
north_channel_broadcast_split_in_middle_channel,9b9cd53,rdl_unit,place,15.1,0.0,-8.4,13348,,10192,,73
north_channel_lane_broadcast_pins_east,559e7d0,rdl_unit,place,12.5,0.0,-8.2,8044,,9438,,73
north_channel,559e7d0,rdl_unit,place,23.1,0.0,-8.2,8104,,9469,74072,73
backend_rebuild,6a759f2,rdl_lane,final,95.0,0.0,9.3,2,0,9809,7616,56.6
backend_rebuild,6a759f2,rdl_sequencer,final,50.2,0.0,10.2,2,0,15234,8935,57.7
top_reserve_25pct_first_tree,6a759f2,rdl_unit,groute,,,,8330,,,,
top_reserve_5pct_first_tree,6a759f2,rdl_unit,groute,,,,267,,,,
top_reserve_0pct_first_tree,6a759f2,rdl_unit,groute,,,,9,,,,
top_reserve_0pct_first_tree,6a759f2,rdl_unit,route,-1.3,-1.3,10.1,9,116,19244,,74
top_reserve_5pct_first_tree,6a759f2,rdl_unit,final,-44.1,-44.1,9.3,267,0,19190,74852,74
top_block_input_repair_off,6a759f2,rdl_unit,final,-1.0,-1.0,10.5,,0,15112,74489,74
top_repair_after_routing_first_tree,6a759f2,rdl_unit,final,-225.1,-644.5,9.3,,0,19320,74862,74
top_reserve_5pct,6a759f2,rdl_unit,route,-34.3,-34.3,10.2,306,63,19033,,74
top_reserve_m2_10pct,6a759f2,rdl_unit,final,-8.1,-8.1,10.2,724,0,19109,74799,74
top_repair_after_routing,6a759f2,rdl_unit,final,-96.3,-554.4,10.2,,0,19290,,74
backend_rebuild,6a759f2,rdl_unit,place,94.3,0.0,-8.1,704,,9119,74000,73.0
backend_rebuild,6a759f2,rdl_unit,cts,34.5,0.0,10.0,,,12462,74286,73.3
backend_rebuild,6a759f2,rdl_unit,final,-8.1,-8.1,10.2,724,0,19109,74799,73.8
top_eco,f0e0a16,rdl_unit,eco,7.3,0.0,10.2,,0,19112,74801,73.8
top_floorplan,0b71ea2,rdl_unit,place,-40.4,-53.2,-7.4,,,10299,,73.1
top_floorplan,0b71ea2,rdl_unit,cts,-53.4,-101.7,10.0,,,14038,,73.4
top_floorplan,0b71ea2,rdl_unit,route,10.6,0.0,10.2,0,0,16168,,73.5
top_floorplan,0b71ea2,rdl_unit,eco,9.6,0.0,7.9,,0,16168,,73.5
top_floorplan,0b71ea2,rdl_lane,final,106.6,0.0,7.4,,0,10127,,56.8
top_floorplan,0b71ea2,rdl_sequencer,final,63.7,0.0,9.5,17,0,16421,,58.2
floorplan_variant_a,313cb87,rdl_unit,place,20.3,0.0,-8.1,21,,9877,,73.1
floorplan_variant_b,313cb87,rdl_unit,place,19.2,0.0,-8.2,5,,11424,,73.2
floorplan_variant_b,313cb87,rdl_unit,final,28.7,0.0,9.0,57,0,21821,,74.0
floorplan_variant_c,a13d5d5,rdl_unit,final,56.0,0.0,8.5,22,0,15926,,73.5
floorplan_variant_c_orders_north,a13d5d5,rdl_unit,route,,,,2,,,,
floorplan_stage_fence_north,a13d5d5,rdl_unit,route,-275.3,-614.3,-7.9,10069,,10193,,73.1
floorplan_stage_fence_central,a13d5d5,rdl_unit,route,-50.0,-113.5,-6.2,5642,,10069,,73.1
floorplan_stage_fence_middle,a13d5d5,rdl_unit,route,-19.0,-30.0,-9.0,15956,,10003,,73.0
clean_signoff_first,5fd0ca7,rdl_unit,route,,,,4,,,,
clean_signoff,d9e72e8,rdl_lane,final,106.6,0.0,7.4,0,0,10127,,56.8
clean_signoff,d9e72e8,rdl_sequencer,final,63.7,0.0,9.5,17,0,16421,,58.2
clean_signoff,d9e72e8,rdl_unit,eco,10.6,0.0,9.2,0,0,16198,,73.6
release_1_0,0be816d,rdl_unit,eco,10.6,0.0,9.2,0,0,16198,,73.6
boundary_skew_before,8882b38,rdl_unit,cts,-57.4,-111.1,10.1,,,13805,,73.4
boundary_skew_before,8882b38,rdl_unit,eco,10.6,0.0,9.2,0,0,16198,,73.6
boundary_skew,c0df85d,rdl_unit,cts,69.9,0.0,10.0,,,13346,,73.3
boundary_skew,c0df85d,rdl_unit,eco,69.2,0.0,8.5,0,0,14682,,73.4
release_1_0_1,b50e20c,rdl_lane,final,106.6,0.0,7.4,0,0,10127,,56.8
release_1_0_1,b50e20c,rdl_sequencer,final,63.7,0.0,9.5,17,0,16421,,58.2
release_1_0_1,b50e20c,rdl_unit,eco,69.2,0.0,8.5,0,0,14682,,73.4
release_1_1_eco,ea8d7de,rdl_unit,alarm_eco,69.2,0.0,8.5,,0,14682,,73.4
release_1_1,fa0e32e,rdl_unit,alarm_eco,69.2,0.0,8.5,,0,14682,,73.4
release_1_1_1,eacdb17,rdl_lane,final,106.6,0.0,7.4,0,0,10127,,56.8
release_1_1_1,eacdb17,rdl_sequencer,final,63.7,0.0,9.5,17,0,16421,,58.2
release_1_1_1,eacdb17,rdl_unit,eco,69.2,0.0,8.5,0,0,14682,,73.4
release_1_1_1,eacdb17,rdl_unit,alarm_eco,69.2,0.0,8.5,,0,14682,,73.4
compact_first,3ae06d7+,rdl_lane,final,114.3,0.0,8.8,0,0,10263,,72.5
compact_first,3ae06d7+,rdl_sequencer,groute,,,,864,,,,
compact_sequencer_broadcast_over_channel,3ae06d7+,rdl_sequencer,groute,,,,318,,,,
compact_sequencer_reserve_15pct,3ae06d7+,rdl_sequencer,final,91.3,0.0,9.8,7,0,16572,,74.8
compact_top_1_release_1_1_floorplan,3ae06d7+,rdl_unit,groute,,,,22,,,82286,72.6
compact_top_2_lane_pins_north,3ae06d7+,rdl_unit,groute,,,,260,,,82286,72.6
compact_top_3_sequencer_over_channel,3ae06d7+,rdl_unit,groute,,,,287,,,82286,72.6
compact_top_4_update_pins_over_sequencer,3ae06d7+,rdl_unit,groute,,,,255,,,82286,72.6
compact_top_5_update_pins_spread,3ae06d7+,rdl_unit,groute,,,,552,,,82286,72.6
compact_top_6_strip_8um,3ae06d7+,rdl_unit,groute,,,,29,,,84219,70.5
compact_top_7_reserve_m2_m4,3ae06d7+,rdl_unit,groute,,,,11,,,84219,70.5
compact_top_8_cfg_beside_broadcast,f11e132,rdl_unit,eco,61.1,0.0,7.9,0,0,13909,84219,70.5
compact_top_fitted_parasitics,934ab00,rdl_unit,eco,78.9,0.0,10.7,0,0,13626,84219,70.5
compact_partitions,648bae4,rdl_lane,final,84.5,0.0,10.2,0,0,10443,10884,73.3
compact_partitions,648bae4,rdl_sequencer,final,87.4,0.0,9.8,3,0,16293,12519,74.8
compact_top,648bae4,rdl_unit,eco,92.3,0.0,8.8,0,0,14152,84219,70.5
release_1_2,650f077,rdl_lane,final,111.9,0.0,7.2,,0,10123,13959,58.3
release_1_2,650f077,rdl_sequencer,final,74.1,0.0,9.1,,0,16414,16050,58.2
release_1_2,650f077,rdl_lane_compact,final,90.7,0.0,7.0,,0,10439,10884,75.5
release_1_2,650f077,rdl_sequencer_compact,final,92.5,0.0,10.0,,0,16286,12519,74.6
release_1_2,650f077,rdl_unit_compact,eco,82.1,0.0,9.5,,0,14146,84219,70.5
speed_grade_54536ef,54536ef,rdl_lane_fast,final,64.7,0.0,9.3,6,0,10607,10884,75.6
speed_grade_54536ef,54536ef,rdl_sequencer_fast,final,50.9,0.0,9.6,5,0,16518,12519,74.9
speed_grade_54536ef,54536ef,rdl_unit_fast,eco,32.8,0.0,15.2,1,0,14284,84219,70.6
corner_trial_blockage_6x4,62d21ac,rdl_unit_fast,groute,,,,0,,,,
corner_trial_blockage_25x3,62d21ac,rdl_unit_fast,groute,,,,0,,,,
corner_trial_fence_east_strip,62d21ac,rdl_unit_fast,groute,,,,818,,,,
lane_scan_out_at_pins,62d21ac,rdl_unit_fast,eco,42.4,0.0,-6.9,0,,13745,84219,70.5
zero_overflow,7f6c42a,rdl_lane_fast,final,65.6,0.0,6.7,0,0,10607,10884,75.6
zero_overflow,7f6c42a,rdl_sequencer_fast,final,52.6,0.0,4.1,0,0,16518,12519,74.9
zero_overflow,7f6c42a,rdl_unit_fast,eco,40.6,0.0,17.6,0,0,13454,84219,70.5
capacity_first_tree,425c8e6,rdl_sequencer_capacity,final,78.0,0.0,2.6,0,0,16719,16050,58.6
capacity_cluster_20,4800c7c,rdl_sequencer_capacity,final,70.1,0.0,10.1,0,0,16889,16050,58.6
capacity_cluster_20,4800c7c,rdl_unit_capacity,alarm_eco,74.9,0.0,7.9,0,0,14676,102746,73.4
ready_eco,62da6c1,rdl_unit_ready,ready_eco,68.6,0.0,8.5,0,0,,102746,
ready_eco,62da6c1,rdl_unit_ready_compact,ready_eco,94.5,0.0,8.8,0,0,,84219,
ready_eco,62da6c1,rdl_unit_ready_fast,ready_eco,38.5,0.0,12.0,0,0,,84219,
