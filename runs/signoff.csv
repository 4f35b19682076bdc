name,figure,value
ddmp_part,bench_cycles,219220
ddmp_part,bench_reflections,3
ddmp_part,cell_area_um2,633897
ddmp_part,core_area_um2,1.7176e+06
ddmp_part,die_area_um2,1.75219e+06
ddmp_part,excepted_endpoints,1800
ddmp_part,exceptions,14
ddmp_part,hold_slack_ns,0.100447
ddmp_part,max_delays_ns,17.883
ddmp_part,period_ns,7.883
ddmp_part,power_mw,24.6609
ddmp_part,setup_slack_ns,0.870092
ddmp_part,synth_cells,24354
ddmp_part,timed_endpoints,60115
ddmp_part,wire_length_um,1.98216e+06
ddmp_top,bench_cycles,219220
ddmp_top,bench_reflections,3
ddmp_top,cell_area_um2,721393
ddmp_top,core_area_um2,9.132e+06
ddmp_top,die_area_um2,9.38426e+06
ddmp_top,excepted_endpoints,19111
ddmp_top,exceptions,24
ddmp_top,hold_slack_ns,0.046427
ddmp_top,max_delays_ns,37.883
ddmp_top,period_ns,7.883
ddmp_top,power_mw,119.16
ddmp_top,setup_slack_ns,0
ddmp_top,synth_cells,25771
ddmp_top,timed_endpoints,80657
ddmp_top,wire_length_um,2.42965e+06
