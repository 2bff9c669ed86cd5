name,figure,value
l1pf,bench_cycles,4381
l1pf,bench_delivery_interval,2
l1pf,bench_issue_interval,2
l1pf,bench_lookup_latency,3
l1pf,bench_prefetch_latency,7
l1pf,bench_train_interval,2
l1pf,cell_area_um2,10732.4
l1pf,core_area_um2,39728.2
l1pf,die_area_um2,40955.2
l1pf,excepted_endpoints,0
l1pf,exceptions,2
l1pf,hold_slack_ns,0.000693
l1pf,period_ns,1.0416
l1pf,power_mw,103.525
l1pf,setup_slack_ns,0.001901
l1pf,synth_cells,68359
l1pf,timed_endpoints,42464
l1pf,wire_length_um,794301
l1pf_final,bench_cycles,4401
l1pf_final,bench_delivery_interval,2
l1pf_final,bench_issue_interval,2
l1pf_final,bench_lookup_latency,3
l1pf_final,bench_prefetch_latency,7
l1pf_final,bench_throttle_interval_1,4
l1pf_final,bench_throttle_interval_2,16
l1pf_final,bench_train_interval,2
l1pf_final,cell_area_um2,11921.5
l1pf_final,core_area_um2,39728.2
l1pf_final,die_area_um2,40955.2
l1pf_final,excepted_endpoints,0
l1pf_final,exceptions,2
l1pf_final,hold_slack_ns,0.004869
l1pf_final,period_ns,1.0416
l1pf_final,power_mw,104.049
l1pf_final,setup_slack_ns,0.000493
l1pf_final,synth_cells,76854
l1pf_final,timed_endpoints,44510
l1pf_final,wire_length_um,850806
