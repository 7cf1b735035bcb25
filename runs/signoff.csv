name,figure,value
xlu_tile,bench_permute_latency,8
xlu_tile,bench_reduce_latency,11
xlu_tile,bench_results_per_cycle,1
xlu_tile,bench_scan_latency,16
xlu_tile,cell_area_um2,5147.61
xlu_tile,core_area_um2,8828.48
xlu_tile,die_area_um2,9239.05
xlu_tile,excepted_endpoints,1152
xlu_tile,exceptions,8
xlu_tile,hold_slack_ns,-0.012676
xlu_tile,max_delays_ns,1.778
xlu_tile,period_ns,0.889
xlu_tile,power_mw,11.0693
xlu_tile,setup_slack_ns,-0.035763
xlu_tile,synth_cells,34605
xlu_tile,timed_endpoints,19572
xlu_tile,wire_length_um,257252
