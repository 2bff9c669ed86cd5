name,figure,value
l1pf,bench_cycles,4385
l1pf,bench_delivery_interval,2
l1pf,bench_issue_interval,2
l1pf,bench_lookup_latency,3
l1pf,bench_prefetch_latency,7
l1pf,bench_train_interval,2
l1pf,cell_area_um2,10403
l1pf,core_area_um2,40646.7
l1pf,die_area_um2,41887.8
l1pf,excepted_endpoints,0
l1pf,exceptions,2
l1pf,hold_slack_ns,-0.03756
l1pf,period_ns,1.0416
l1pf,power_mw,100.641
l1pf,setup_slack_ns,-0.218126
l1pf,synth_cells,66559
l1pf,timed_endpoints,42190
l1pf,wire_length_um,830591
