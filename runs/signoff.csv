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
cpmd,power_mw,114.7
cpmd,setup_slack_ns,0.13788
cpmd,synth_cells,105342
cpmd,timed_endpoints,33153
cpmd,wire_length_um,4.6804e+06
cpmd_eco1,bench_cycles_per_symbol,4
cpmd_eco1,bench_latency_cycles,2574
cpmd_eco1,cell_area_um2,930733
cpmd_eco1,core_area_um2,4.82508e+06
cpmd_eco1,die_area_um2,4.91844e+06
cpmd_eco1,excepted_endpoints,601
cpmd_eco1,exceptions,23
cpmd_eco1,hold_slack_ns,0.056417
cpmd_eco1,max_delays_ns,59.2
cpmd_eco1,period_ns,12.8
cpmd_eco1,power_mw,114.726
cpmd_eco1,setup_slack_ns,0.074605
cpmd_eco1,synth_cells,105210
cpmd_eco1,timed_endpoints,33104
cpmd_eco1,wire_length_um,4.68419e+06
