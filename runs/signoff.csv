name,figure,value
orford,bench_cu_per_kcycle,499.9
orford,bench_cu_per_kcycle_per_context,499.9
orford,bench_cycles,82662
orford,bench_latency_cycles,13
orford,cell_area_um2,14792
orford,core_area_um2,48666.3
orford,die_area_um2,50643.8
orford,excepted_endpoints,2512
orford,exceptions,22
orford,hold_slack_ns,0.00529
orford,max_delays_ns,0.847
orford,period_ns,0.847
orford,power_mw,143.955
orford,setup_slack_ns,0.009652
orford,synth_cells,78693
orford,timed_endpoints,81336
orford,wire_length_um,946564
orford_eco,bench_cu_per_kcycle,499.9
orford_eco,bench_cu_per_kcycle_per_context,499.9
orford_eco,bench_cycles,82662
orford_eco,bench_latency_cycles,13
orford_eco,cell_area_um2,14800.2
orford_eco,core_area_um2,48666.3
orford_eco,die_area_um2,50643.8
orford_eco,excepted_endpoints,2512
orford_eco,exceptions,22
orford_eco,hold_slack_ns,0.005288
orford_eco,max_delays_ns,0.847
orford_eco,period_ns,0.847
orford_eco,power_mw,144.001
orford_eco,setup_slack_ns,0.010884
orford_eco,synth_cells,78384
orford_eco,timed_endpoints,81376
orford_eco,wire_length_um,950657
