name,figure,value
xcc,bench_hit_latency_cycles,7
xcc,bench_hit_lookups_per_kcycle,1000
xcc,cell_area_um2,10590.1
xcc,core_area_um2,38241.3
xcc,die_area_um2,40285.5
xcc,excepted_endpoints,408
xcc,exceptions,5
xcc,hold_slack_ns,0.003852
xcc,max_delays_ns,11.0343
xcc,period_ns,1.0343
xcc,power_mw,110.137
xcc,setup_slack_ns,0.077225
xcc,synth_cells,57512
xcc,timed_endpoints,59796
xcc,wire_length_um,737590
xcc_eco,bench_hit_latency_cycles,7
xcc_eco,bench_hit_lookups_per_kcycle,1000
xcc_eco,cell_area_um2,10596.4
xcc_eco,core_area_um2,38241.3
xcc_eco,die_area_um2,40285.5
xcc_eco,eco_cells_percent,0.590949
xcc_eco,excepted_endpoints,408
xcc_eco,exceptions,5
xcc_eco,hold_slack_ns,0.012471
xcc_eco,max_delays_ns,11.0343
xcc_eco,period_ns,1.0343
xcc_eco,power_mw,110.142
xcc_eco,setup_slack_ns,0.066571
xcc_eco,synth_cells,57512
xcc_eco,timed_endpoints,59796
xcc_eco,wire_length_um,754162
