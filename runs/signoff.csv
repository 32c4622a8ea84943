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
rxdsp4,bench_cycles_per_symbol,2
rxdsp4,bench_latency_cycles,11
rxdsp4,bench_max_latency_cycles,11
rxdsp4,bench_min_latency_cycles,11
rxdsp4,cell_area_um2,2.66596e+06
rxdsp4,core_area_um2,4.98327e+06
rxdsp4,die_area_um2,5.08315e+06
rxdsp4,excepted_endpoints,3186
rxdsp4,exceptions,22
rxdsp4,hold_slack_ns,0.04937
rxdsp4,latency_spread_cycles,0
rxdsp4,max_delays_ns,6.4
rxdsp4,multicycles,3
rxdsp4,period_ns,6.4
rxdsp4,power_mw,45.3644
rxdsp4,setup_slack_ns,0.152731
rxdsp4,synth_cells,133714
rxdsp4,timed_endpoints,123639
rxdsp4,wire_length_um,6.84984e+06
rxdsp_eco1,bench_cycles_per_symbol,2
rxdsp_eco1,bench_latency_cycles,11
rxdsp_eco1,bench_max_latency_cycles,11
rxdsp_eco1,bench_min_latency_cycles,11
rxdsp_eco1,cell_area_um2,2.17204e+06
rxdsp_eco1,core_area_um2,4.02178e+06
rxdsp_eco1,die_area_um2,4.11172e+06
rxdsp_eco1,excepted_endpoints,2514
rxdsp_eco1,exceptions,22
rxdsp_eco1,hold_slack_ns,0.057772
rxdsp_eco1,latency_spread_cycles,0
rxdsp_eco1,max_delays_ns,6.4
rxdsp_eco1,multicycles,3
rxdsp_eco1,period_ns,6.4
rxdsp_eco1,power_mw,43.233
rxdsp_eco1,setup_slack_ns,0.13442
rxdsp_eco1,synth_cells,110877
rxdsp_eco1,timed_endpoints,99427
rxdsp_eco1,wire_length_um,5.60556e+06
