name,figure,value
ddmp_part,bench_cycles,219220
ddmp_part,bench_reflections,3
ddmp_part,cell_area_um2,634614
ddmp_part,core_area_um2,1.61331e+06
ddmp_part,die_area_um2,1.64602e+06
ddmp_part,excepted_endpoints,1848
ddmp_part,exceptions,14
ddmp_part,hold_slack_ns,0.048551
ddmp_part,max_delays_ns,17.883
ddmp_part,period_ns,7.883
ddmp_part,power_mw,25.0397
ddmp_part,setup_slack_ns,0.646255
ddmp_part,synth_cells,24399
ddmp_part,timed_endpoints,60067
ddmp_part,wire_length_um,1.72598e+06
