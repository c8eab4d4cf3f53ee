name,figure,value
rank_match,bench_coarse_groups,128
rank_match,bench_column_cycles,10
rank_match,bench_latency_cycles,24
rank_match,cell_area_um2,641634
rank_match,column_cycles_over_cadence,0
rank_match,core_area_um2,1.95289e+06
rank_match,die_area_um2,2.15256e+06
rank_match,excepted_endpoints,228
rank_match,exceptions,32
rank_match,hold_slack_ns,0.040559
rank_match,latency_cycles_over_limit,-4
rank_match,max_delays_ns,7.52
rank_match,period_ns,7.52
rank_match,power_mw,61.7929
rank_match,setup_slack_ns,1.44999
rank_match,synth_cells,27889
rank_match,timed_endpoints,26158
rank_match,wire_length_um,1.91296e+06
rank_match_166,bench_coarse_groups,128
rank_match_166,bench_column_cycles,10
rank_match_166,bench_latency_cycles,24
rank_match_166,cell_area_um2,641634
rank_match_166,column_cycles_over_cadence,0
rank_match_166,core_area_um2,1.95289e+06
rank_match_166,die_area_um2,2.15256e+06
rank_match_166,excepted_endpoints,228
rank_match_166,exceptions,32
rank_match_166,hold_slack_ns,0.040559
rank_match_166,latency_cycles_over_limit,-4
rank_match_166,max_delays_ns,6
rank_match_166,period_ns,6
rank_match_166,power_mw,76.9812
rank_match_166,setup_slack_ns,0.624556
rank_match_166,synth_cells,27889
rank_match_166,timed_endpoints,26158
rank_match_166,wire_length_um,1.91296e+06
rank_match_eco,bench_coarse_groups,128
rank_match_eco,bench_column_cycles,10
rank_match_eco,bench_latency_cycles,24
rank_match_eco,cell_area_um2,641978
rank_match_eco,column_cycles_over_cadence,0
rank_match_eco,core_area_um2,1.95289e+06
rank_match_eco,die_area_um2,2.15256e+06
rank_match_eco,excepted_endpoints,228
rank_match_eco,exceptions,32
rank_match_eco,hold_slack_ns,0.042054
rank_match_eco,latency_cycles_over_limit,-4
rank_match_eco,max_delays_ns,7.52
rank_match_eco,period_ns,7.52
rank_match_eco,power_mw,61.7317
rank_match_eco,setup_slack_ns,1.45033
rank_match_eco,synth_cells,28076
rank_match_eco,timed_endpoints,26162
rank_match_eco,wire_length_um,1.91686e+06
rank_match_eco_166,bench_coarse_groups,128
rank_match_eco_166,bench_column_cycles,10
rank_match_eco_166,bench_latency_cycles,24
rank_match_eco_166,cell_area_um2,641978
rank_match_eco_166,column_cycles_over_cadence,0
rank_match_eco_166,core_area_um2,1.95289e+06
rank_match_eco_166,die_area_um2,2.15256e+06
rank_match_eco_166,excepted_endpoints,228
rank_match_eco_166,exceptions,32
rank_match_eco_166,hold_slack_ns,0.042054
rank_match_eco_166,latency_cycles_over_limit,-4
rank_match_eco_166,max_delays_ns,6
rank_match_eco_166,period_ns,6
rank_match_eco_166,power_mw,76.8818
rank_match_eco_166,setup_slack_ns,0.622995
rank_match_eco_166,synth_cells,28076
rank_match_eco_166,timed_endpoints,26162
rank_match_eco_166,wire_length_um,1.91686e+06
