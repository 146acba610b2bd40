name,figure,value
orford,bench_cu_per_kcycle,499.9
orford,bench_cu_per_kcycle_per_context,499.9
orford,bench_cycles,82662
orford,bench_latency_cycles,13
orford,cell_area_um2,15949
orford,core_area_um2,48666.3
orford,die_area_um2,50643.8
orford,excepted_endpoints,2552
orford,exceptions,30
orford,hold_slack_ns,0.01181
orford,max_delays_ns,0.847
orford,period_ns,0.847
orford,power_mw,143.125
orford,setup_slack_ns,-0.070553
orford,synth_cells,77319
orford,timed_endpoints,80438
orford,wire_length_um,924313
