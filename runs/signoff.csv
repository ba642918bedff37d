name,figure,value
lmx_fabric,bench_cycles,23518
lmx_fabric,bench_lookups_per_cycle,16
lmx_fabric,bench_request_latency_cycles,5
lmx_fabric,bench_result_latency_cycles,5
lmx_fabric,bench_virus_end_ns,21957.6
lmx_fabric,bench_virus_start_ns,20073.6
lmx_fabric,cell_area_um2,5118.34
lmx_fabric,core_area_um2,100776
lmx_fabric,die_area_um2,101503
lmx_fabric,excepted_endpoints,236
lmx_fabric,exceptions,13
lmx_fabric,hold_slack_ns,-0.027181
lmx_fabric,max_delays_ns,10.941
lmx_fabric,multicycles,19
lmx_fabric,period_ns,0.941
lmx_fabric,power_mw,374.193
lmx_fabric,setup_slack_ns,-0.102041
lmx_fabric,synth_cells,20512
lmx_fabric,timed_endpoints,45084
lmx_fabric,wire_length_um,887114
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
