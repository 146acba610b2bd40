name,figure,value
orford,bench_cu_per_kcycle,499.9
orford,bench_cu_per_kcycle_per_context,499.9
orford,bench_cycles,82662
orford,bench_latency_cycles,13
orford,cell_area_um2,15130.8
orford,core_area_um2,48666.3
orford,die_area_um2,50643.8
orford,excepted_endpoints,2552
orford,exceptions,30
orford,hold_slack_ns,0.003776
orford,max_delays_ns,0.847
orford,period_ns,0.847
orford,power_mw,145.164
orford,setup_slack_ns,0.026264
orford,synth_cells,79386
orford,timed_endpoints,80950
orford,wire_length_um,981300
orford_eco,bench_cu_per_kcycle,499.9
orford_eco,bench_cu_per_kcycle_per_context,499.9
orford_eco,bench_cycles,82662
orford_eco,bench_latency_cycles,13
orford_eco,cell_area_um2,15138.3
orford_eco,core_area_um2,48666.3
orford_eco,die_area_um2,50643.8
orford_eco,excepted_endpoints,2552
orford_eco,exceptions,30
orford_eco,hold_slack_ns,0.003776
orford_eco,max_delays_ns,0.847
orford_eco,period_ns,0.847
orford_eco,power_mw,145.207
orford_eco,setup_slack_ns,0.022106
orford_eco,synth_cells,77579
orford_eco,timed_endpoints,80990
orford_eco,wire_length_um,984846
