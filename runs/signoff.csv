name,figure,value
lmx_fabric,bench_cycles,23538
lmx_fabric,bench_lookups_per_cycle,16
lmx_fabric,bench_request_latency_cycles,5
lmx_fabric,bench_result_latency_cycles,5
lmx_fabric,bench_virus_end_ns,21955
lmx_fabric,bench_virus_start_ns,20073
lmx_fabric,cell_area_um2,5970.34
lmx_fabric,core_area_um2,100481
lmx_fabric,die_area_um2,101247
lmx_fabric,excepted_endpoints,236
lmx_fabric,exceptions,13
lmx_fabric,hold_slack_ns,0.001784
lmx_fabric,max_delays_ns,10.941
lmx_fabric,multicycles,19
lmx_fabric,period_ns,0.941
lmx_fabric,power_mw,379.838
lmx_fabric,setup_slack_ns,-0.892477
lmx_fabric,synth_cells,20748
lmx_fabric,timed_endpoints,45952
lmx_fabric,wire_length_um,950714
lmx_tile,bench_cycles,23538
lmx_tile,bench_lookups_per_cycle,16
lmx_tile,bench_request_latency_cycles,5
lmx_tile,bench_result_latency_cycles,5
lmx_tile,bench_virus_end_ns,21955
lmx_tile,bench_virus_start_ns,20073
lmx_tile,cell_area_um2,4520.98
lmx_tile,core_area_um2,7230.75
lmx_tile,die_area_um2,7563.87
lmx_tile,excepted_endpoints,0
lmx_tile,exceptions,1
lmx_tile,hold_slack_ns,0.006893
lmx_tile,period_ns,0.941
lmx_tile,power_mw,43.7533
lmx_tile,setup_slack_ns,0.025816
lmx_tile,synth_cells,25865
lmx_tile,timed_endpoints,27797
lmx_tile,wire_length_um,197493
