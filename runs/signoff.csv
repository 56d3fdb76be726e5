name,figure,value
xcc,bench_hit_latency_cycles,7
xcc,bench_hit_lookups_per_kcycle,1000
xcc,cell_area_um2,10691.8
xcc,core_area_um2,38241.3
xcc,die_area_um2,40285.5
xcc,excepted_endpoints,408
xcc,exceptions,5
xcc,hold_slack_ns,0.009442
xcc,max_delays_ns,11.0343
xcc,period_ns,1.0343
xcc,power_mw,106.102
xcc,setup_slack_ns,0.057375
xcc,std_cell_power_mw,14.5208
xcc,synth_cells,53987
xcc,timed_endpoints,62862
xcc,wire_length_um,836382
xcc_eco,bench_hit_latency_cycles,7
xcc_eco,bench_hit_lookups_per_kcycle,1000
xcc_eco,cell_area_um2,10694.8
xcc_eco,core_area_um2,38241.3
xcc_eco,die_area_um2,40285.5
xcc_eco,eco_cells_percent,0.541327
xcc_eco,excepted_endpoints,408
xcc_eco,exceptions,5
xcc_eco,hold_slack_ns,0.009678
xcc_eco,max_delays_ns,11.0343
xcc_eco,period_ns,1.0343
xcc_eco,power_mw,106.112
xcc_eco,setup_slack_ns,0.041612
xcc_eco,std_cell_power_mw,14.5303
xcc_eco,synth_cells,53987
xcc_eco,timed_endpoints,62862
xcc_eco,wire_length_um,851566
xcc_metal,bench_hit_latency_cycles,7
xcc_metal,bench_hit_lookups_per_kcycle,1000
xcc_metal,cell_area_um2,10694.8
xcc_metal,core_area_um2,38241.3
xcc_metal,die_area_um2,40285.5
xcc_metal,excepted_endpoints,424
xcc_metal,exceptions,5
xcc_metal,hold_slack_ns,0.010062
xcc_metal,max_delays_ns,11.0343
xcc_metal,metal_cells_changed,0
xcc_metal,period_ns,1.0343
xcc_metal,power_mw,106.129
xcc_metal,setup_slack_ns,0.003618
xcc_metal,std_cell_power_mw,14.5478
xcc_metal,synth_cells,53530
xcc_metal,timed_endpoints,62886
xcc_metal,wire_length_um,853317
