name,figure,value
cpmd,bench_cycles_per_symbol,4
cpmd,bench_latency_cycles,2574
cpmd,cell_area_um2,938890
cpmd,core_area_um2,4.8251e+06
cpmd,die_area_um2,4.9184e+06
cpmd,excepted_endpoints,601
cpmd,exceptions,22
cpmd,hold_slack_ns,0.053308
cpmd,max_delays_ns,52.8
cpmd,period_ns,12.8
cpmd,power_mw,115.58
cpmd,setup_slack_ns,-0.16028
cpmd,synth_cells,105340
cpmd,timed_endpoints,33163
cpmd,wire_length_um,4.9753e+06
