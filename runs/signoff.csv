name,figure,value
lmx_tile,bench_cycles,23518
lmx_tile,bench_lookups_per_cycle,16
lmx_tile,bench_request_latency_cycles,5
lmx_tile,bench_result_latency_cycles,5
lmx_tile,bench_virus_end_ns,21957.6
lmx_tile,bench_virus_start_ns,20073.6
lmx_tile,cell_area_um2,4521.4
lmx_tile,core_area_um2,7242.41
lmx_tile,die_area_um2,7575.07
lmx_tile,excepted_endpoints,0
lmx_tile,exceptions,1
lmx_tile,hold_slack_ns,0.00554
lmx_tile,period_ns,0.941
lmx_tile,power_mw,42.9014
lmx_tile,setup_slack_ns,0.008181
lmx_tile,synth_cells,25902
lmx_tile,timed_endpoints,27797
lmx_tile,wire_length_um,206405
