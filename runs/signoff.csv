name,figure,value
cpmd,bench_cycles_per_symbol,4
cpmd,bench_latency_cycles,2574
cpmd,cell_area_um2,930325
cpmd,core_area_um2,4.8251e+06
cpmd,die_area_um2,4.9184e+06
cpmd,excepted_endpoints,600
cpmd,exceptions,22
cpmd,hold_slack_ns,0.05125
cpmd,max_delays_ns,52.8
cpmd,period_ns,12.8
cpmd,power_mw,114.70
cpmd,setup_slack_ns,0.13788
cpmd,synth_cells,105342
cpmd,timed_endpoints,33153
cpmd,wire_length_um,4.6804e+06
