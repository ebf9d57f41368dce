name,figure,value
scc,bench_release_latency_cycles,11
scc,bench_samples_per_cycle,8
scc,cell_area_um2,12939.5
scc,core_area_um2,32455.8
scc,die_area_um2,34197.2
scc,excepted_endpoints,380
scc,exceptions,15
scc,hold_slack_ns,0.005844
scc,max_delays_ns,1
scc,period_ns,1
scc,power_mw,110.735
scc,release_latency_spread_cycles,0
scc,setup_slack_ns,0.025
scc,synth_cells,86238
scc,timed_endpoints,52402
scc,wire_length_um,405802
scc_v1_1,bench_release_latency_cycles,11
scc_v1_1,bench_samples_per_cycle,8
scc_v1_1,cell_area_um2,11670.4
scc_v1_1,core_area_um2,29452.3
scc_v1_1,die_area_um2,31112.1
scc_v1_1,excepted_endpoints,380
scc_v1_1,exceptions,15
scc_v1_1,hold_slack_ns,0.000876
scc_v1_1,max_delays_ns,1
scc_v1_1,period_ns,1
scc_v1_1,power_mw,107.238
scc_v1_1,release_latency_spread_cycles,0
scc_v1_1,setup_slack_ns,0.019564
scc_v1_1,synth_cells,76244
scc_v1_1,timed_endpoints,46714
scc_v1_1,wire_length_um,382675
