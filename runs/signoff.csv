name,figure,value
quitman,bench_bus_latency_cycles,2
quitman,bench_cycles,54715
quitman,bench_lms_loop_cycles,5
quitman,bench_obs_per_kcycle,1000
quitman,cell_area_um2,10381.1
quitman,core_area_um2,23829
quitman,die_area_um2,25220.5
quitman,excepted_endpoints,212
quitman,exceptions,14
quitman,hold_slack_ns,0.009896
quitman,max_delays_ns,1
quitman,period_ns,1
quitman,power_mw,85.7651
quitman,setup_slack_ns,0.064275
quitman,synth_cells,72324
quitman,timed_endpoints,39804
quitman,wire_length_um,633452
quitman-vt,bench_bus_latency_cycles,2
quitman-vt,bench_cycles,54715
quitman-vt,bench_lms_loop_cycles,5
quitman-vt,bench_obs_per_kcycle,1000
quitman-vt,cell_area_um2,10381.1
quitman-vt,core_area_um2,23829
quitman-vt,die_area_um2,25220.5
quitman-vt,excepted_endpoints,212
quitman-vt,exceptions,14
quitman-vt,hold_slack_ns,0.009896
quitman-vt,max_delays_ns,1
quitman-vt,period_ns,1
quitman-vt,power_mw,84.7799
quitman-vt,setup_slack_ns,0.049545
quitman-vt,synth_cells,72324
quitman-vt,timed_endpoints,39804
quitman-vt,wire_length_um,633452
