name,figure,value
xcc,bench_hit_latency_cycles,7
xcc,bench_hit_lookups_per_kcycle,1000
xcc,cell_area_um2,10806.5
xcc,core_area_um2,38241.3
xcc,die_area_um2,40285.5
xcc,excepted_endpoints,408
xcc,exceptions,5
xcc,hold_slack_ns,0.008603
xcc,max_delays_ns,11.0343
xcc,period_ns,1.0343
xcc,power_mw,110.031
xcc,setup_slack_ns,0.033729
xcc,synth_cells,57512
xcc,timed_endpoints,59796
xcc,wire_length_um,797735
