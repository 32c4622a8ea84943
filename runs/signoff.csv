name,figure,value
rxdsp,bench_cycles_per_symbol,2
rxdsp,bench_latency_cycles,11
rxdsp,bench_max_latency_cycles,11
rxdsp,bench_min_latency_cycles,11
rxdsp,cell_area_um2,2.17194e+06
rxdsp,core_area_um2,4.02178e+06
rxdsp,die_area_um2,4.11172e+06
rxdsp,excepted_endpoints,2514
rxdsp,exceptions,22
rxdsp,hold_slack_ns,0.057773
rxdsp,latency_spread_cycles,0
rxdsp,max_delays_ns,6.4
rxdsp,multicycles,3
rxdsp,period_ns,6.4
rxdsp,power_mw,43.2346
rxdsp,setup_slack_ns,0.134419
rxdsp,synth_cells,111181
rxdsp,timed_endpoints,99427
rxdsp,wire_length_um,5.60377e+06
