name,figure,value
xcc,bench_hit_latency_cycles,7
xcc,bench_hit_lookups_per_kcycle,1000
xcc,cell_area_um2,10366.9
xcc,core_area_um2,38241.3
xcc,die_area_um2,40285.5
xcc,excepted_endpoints,408
xcc,exceptions,5
xcc,hold_slack_ns,0.009462
xcc,max_delays_ns,11.0343
xcc,period_ns,1.0343
xcc,power_mw,105.549
xcc,setup_slack_ns,0.032312
xcc,std_cell_power_mw,13.9691
xcc,synth_cells,52155
xcc,timed_endpoints,62716
xcc,wire_length_um,768014
xcc_eco,bench_hit_latency_cycles,7
xcc_eco,bench_hit_lookups_per_kcycle,1000
xcc_eco,cell_area_um2,10371.2
xcc_eco,core_area_um2,38241.3
xcc_eco,die_area_um2,40285.5
xcc_eco,eco_cells_percent,0.603107
xcc_eco,excepted_endpoints,408
xcc_eco,exceptions,5
xcc_eco,hold_slack_ns,0.010672
xcc_eco,max_delays_ns,11.0343
xcc_eco,period_ns,1.0343
xcc_eco,power_mw,105.555
xcc_eco,setup_slack_ns,0.032782
xcc_eco,std_cell_power_mw,13.9759
xcc_eco,synth_cells,52155
xcc_eco,timed_endpoints,62716
xcc_eco,wire_length_um,784269
