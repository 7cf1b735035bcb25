name,figure,value
xlu_tile,bench_permute_latency,8
xlu_tile,bench_reduce_latency,11
xlu_tile,bench_results_per_cycle,1
xlu_tile,bench_scan_latency,16
xlu_tile,cell_area_um2,5100.1
xlu_tile,core_area_um2,8828.48
xlu_tile,die_area_um2,9239.05
xlu_tile,excepted_endpoints,1152
xlu_tile,exceptions,8
xlu_tile,hold_slack_ns,0.000188
xlu_tile,max_delays_ns,1.778
xlu_tile,period_ns,0.889
xlu_tile,power_mw,11.194
xlu_tile,setup_slack_ns,0.004881
xlu_tile,synth_cells,34605
xlu_tile,timed_endpoints,19742
xlu_tile,wire_length_um,255358
xlu_top,bench_permute_latency,8
xlu_top,bench_reduce_latency,11
xlu_top,bench_results_per_cycle,1
xlu_top,bench_scan_latency,16
xlu_top,cell_area_um2,7421.38
xlu_top,core_area_um2,204665
xlu_top,die_area_um2,206624
xlu_top,excepted_endpoints,108
xlu_top,exceptions,16
xlu_top,hold_slack_ns,-0.000237
xlu_top,max_delays_ns,0.889
xlu_top,period_ns,0.889
xlu_top,power_mw,219.118
xlu_top,setup_slack_ns,-0.05619
xlu_top,synth_cells,14379
xlu_top,timed_endpoints,58464
xlu_top,wire_length_um,3.43971e+06
