name,figure,value
xlu_tile,bench_permute_latency,8
xlu_tile,bench_reduce_latency,11
xlu_tile,bench_results_per_cycle,1
xlu_tile,bench_scan_latency,16
xlu_tile,cell_area_um2,4877.71
xlu_tile,core_area_um2,8328.39
xlu_tile,die_area_um2,8727.3
xlu_tile,excepted_endpoints,1152
xlu_tile,exceptions,8
xlu_tile,hold_slack_ns,-0.06577
xlu_tile,max_delays_ns,1.778
xlu_tile,period_ns,0.889
xlu_tile,power_mw,10.6581
xlu_tile,setup_slack_ns,-0.111923
xlu_tile,synth_cells,33493
xlu_tile,timed_endpoints,19572
xlu_tile,wire_length_um,248821
