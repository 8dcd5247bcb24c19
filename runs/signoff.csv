name,figure,value
prs_tx,bench_feed_cycles,2048
prs_tx,bench_traffic_end_ns,612101
prs_tx,bench_traffic_start_ns,76425
prs_tx,cell_area_um2,681654
prs_tx,core_area_um2,6.70207e+06
prs_tx,die_area_um2,6.81205e+06
prs_tx,excepted_endpoints,9818
prs_tx,exceptions,27
prs_tx,hold_slack_ns,0.015365
prs_tx,max_delays_ns,12.82
prs_tx,period_ns,12.82
prs_tx,power_mw,162.259
prs_tx,setup_slack_ns,0.219512
prs_tx,synth_cells,37196
prs_tx,timed_endpoints,62413
prs_tx,wire_length_um,3.00452e+06
