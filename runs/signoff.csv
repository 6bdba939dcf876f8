name,figure,value
cpmd,bench_cycles_per_symbol,4
cpmd,bench_latency_cycles,2574
cpmd,cell_area_um2,871356
cpmd,core_area_um2,4.82508e+06
cpmd,die_area_um2,4.91844e+06
cpmd,excepted_endpoints,600
cpmd,exceptions,22
cpmd,hold_slack_ns,-0.11382
cpmd,max_delays_ns,52.8
cpmd,period_ns,12.8
cpmd,power_mw,114.857
cpmd,setup_slack_ns,-3.85387
cpmd,synth_cells,105342
cpmd,timed_endpoints,33079
cpmd,wire_length_um,5.48418e+06
