name,figure,value
pfc_part,bench_cycles,41643
pfc_part,bench_distinct_lookups_per_kcycle,1000
pfc_part,bench_lookup_latency_cycles,10
pfc_part,bench_mbist_cycles,5297
pfc_part,bench_mixed_lookups_per_kcycle,944
pfc_part,cell_area_um2,952.322
pfc_part,core_area_um2,6177.49
pfc_part,die_area_um2,13241
pfc_part,excepted_endpoints,0
pfc_part,exceptions,8
pfc_part,hold_slack_ns,0.013697
pfc_part,period_ns,0.941
pfc_part,power_mw,37.2737
pfc_part,setup_slack_ns,0.082411
pfc_part,synth_cells,4080
pfc_part,timed_endpoints,10693
pfc_part,wire_length_um,94508.7
pfc_part_fast,bench_cycles,47870
pfc_part_fast,bench_distinct_lookups_per_kcycle,1000
pfc_part_fast,bench_lookup_latency_cycles,10
pfc_part_fast,bench_mbist_cycles,5226
pfc_part_fast,bench_mixed_lookups_per_kcycle,946
pfc_part_fast,cell_area_um2,958.052
pfc_part_fast,core_area_um2,6177.49
pfc_part_fast,die_area_um2,13241
pfc_part_fast,excepted_endpoints,0
pfc_part_fast,exceptions,8
pfc_part_fast,hold_slack_ns,0.012847
pfc_part_fast,period_ns,0.888
pfc_part_fast,power_mw,38.5574
pfc_part_fast,setup_slack_ns,0.008496
pfc_part_fast,synth_cells,4083
pfc_part_fast,timed_endpoints,10693
pfc_part_fast,wire_length_um,93772.4
pfc_top,bench_cycles,41643
pfc_top,bench_distinct_lookups_per_kcycle,1000
pfc_top,bench_lookup_latency_cycles,10
pfc_top,bench_mbist_cycles,5297
pfc_top,bench_mixed_lookups_per_kcycle,944
pfc_top,cell_area_um2,4261.65
pfc_top,core_area_um2,109466
pfc_top,die_area_um2,112404
pfc_top,excepted_endpoints,224
pfc_top,exceptions,14
pfc_top,hold_slack_ns,0.009643
pfc_top,max_delays_ns,0.941
pfc_top,period_ns,0.941
pfc_top,power_mw,184.198
pfc_top,setup_slack_ns,0.017865
pfc_top,synth_cells,19277
pfc_top,timed_endpoints,34034
pfc_top,wire_length_um,366512
pfc_top_base,bench_cycles,47819
pfc_top_base,bench_distinct_lookups_per_kcycle,1000
pfc_top_base,bench_lookup_latency_cycles,10
pfc_top_base,bench_mbist_cycles,5254
pfc_top_base,bench_mixed_lookups_per_kcycle,944
pfc_top_base,cell_area_um2,4081.26
pfc_top_base,core_area_um2,80546.9
pfc_top_base,die_area_um2,83085
pfc_top_base,excepted_endpoints,224
pfc_top_base,exceptions,14
pfc_top_base,hold_slack_ns,0.010036
pfc_top_base,max_delays_ns,0.941
pfc_top_base,period_ns,0.941
pfc_top_base,power_mw,184.829
pfc_top_base,setup_slack_ns,0.032985
pfc_top_base,synth_cells,19326
pfc_top_base,timed_endpoints,34160
pfc_top_base,wire_length_um,401635
pfc_top_eco,bench_cycles,47819
pfc_top_eco,bench_distinct_lookups_per_kcycle,1000
pfc_top_eco,bench_lookup_latency_cycles,10
pfc_top_eco,bench_mbist_cycles,5297
pfc_top_eco,bench_mixed_lookups_per_kcycle,944
pfc_top_eco,cell_area_um2,4279.01
pfc_top_eco,core_area_um2,109466
pfc_top_eco,die_area_um2,112404
pfc_top_eco,excepted_endpoints,224
pfc_top_eco,exceptions,14
pfc_top_eco,hold_slack_ns,0.009644
pfc_top_eco,max_delays_ns,0.941
pfc_top_eco,period_ns,0.941
pfc_top_eco,power_mw,184.471
pfc_top_eco,setup_slack_ns,0.016764
pfc_top_eco,synth_cells,19326
pfc_top_eco,timed_endpoints,34160
pfc_top_eco,wire_length_um,368951
pfc_top_fast,bench_cycles,47870
pfc_top_fast,bench_distinct_lookups_per_kcycle,1000
pfc_top_fast,bench_lookup_latency_cycles,10
pfc_top_fast,bench_mbist_cycles,5226
pfc_top_fast,bench_mixed_lookups_per_kcycle,946
pfc_top_fast,cell_area_um2,4294.26
pfc_top_fast,core_area_um2,109466
pfc_top_fast,die_area_um2,112404
pfc_top_fast,excepted_endpoints,224
pfc_top_fast,exceptions,14
pfc_top_fast,hold_slack_ns,0.011999
pfc_top_fast,max_delays_ns,0.888
pfc_top_fast,period_ns,0.888
pfc_top_fast,power_mw,191.495
pfc_top_fast,setup_slack_ns,0.011941
pfc_top_fast,synth_cells,19340
pfc_top_fast,timed_endpoints,34160
pfc_top_fast,wire_length_um,379890
pfc_top_meco,bench_cycles,47819
pfc_top_meco,bench_distinct_lookups_per_kcycle,1000
pfc_top_meco,bench_lookup_latency_cycles,10
pfc_top_meco,bench_mbist_cycles,5254
pfc_top_meco,bench_mixed_lookups_per_kcycle,944
pfc_top_meco,cell_area_um2,4081.26
pfc_top_meco,core_area_um2,80546.9
pfc_top_meco,die_area_um2,83085
pfc_top_meco,excepted_endpoints,224
pfc_top_meco,exceptions,14
pfc_top_meco,hold_slack_ns,0.01005
pfc_top_meco,max_delays_ns,0.941
pfc_top_meco,period_ns,0.941
pfc_top_meco,power_mw,184.818
pfc_top_meco,setup_slack_ns,0.032724
pfc_top_meco,synth_cells,19414
pfc_top_meco,timed_endpoints,34160
pfc_top_meco,wire_length_um,403085
pfc_top_rect,bench_cycles,47819
pfc_top_rect,bench_distinct_lookups_per_kcycle,1000
pfc_top_rect,bench_lookup_latency_cycles,10
pfc_top_rect,bench_mbist_cycles,5254
pfc_top_rect,bench_mixed_lookups_per_kcycle,944
pfc_top_rect,cell_area_um2,3956.75
pfc_top_rect,core_area_um2,80546.9
pfc_top_rect,die_area_um2,83085
pfc_top_rect,excepted_endpoints,224
pfc_top_rect,exceptions,14
pfc_top_rect,hold_slack_ns,0.010026
pfc_top_rect,max_delays_ns,0.941
pfc_top_rect,period_ns,0.941
pfc_top_rect,power_mw,184.828
pfc_top_rect,setup_slack_ns,0.033114
pfc_top_rect,synth_cells,19326
pfc_top_rect,timed_endpoints,34160
pfc_top_rect,wire_length_um,400685
