name,figure,value
rank_match,bench_coarse_groups,128
rank_match,bench_column_cycles,10
rank_match,bench_latency_cycles,24
rank_match,cell_area_um2,657177
rank_match,column_cycles_over_cadence,0
rank_match,core_area_um2,1.95289e+06
rank_match,die_area_um2,2.15256e+06
rank_match,excepted_endpoints,224
rank_match,exceptions,32
rank_match,hold_slack_ns,0.084684
rank_match,latency_cycles_over_limit,-4
rank_match,max_delays_ns,7.52
rank_match,period_ns,7.52
rank_match,power_mw,74.0794
rank_match,setup_slack_ns,0.890647
rank_match,synth_cells,29735
rank_match,timed_endpoints,25682
rank_match,wire_length_um,1.89742e+06
