name,figure,value
prs_tx,bench_feed_cycles,2048
prs_tx,bench_traffic_end_ns,612101
prs_tx,bench_traffic_start_ns,76425
prs_tx,cell_area_um2,564938
prs_tx,core_area_um2,6.70207e+06
prs_tx,die_area_um2,6.81205e+06
prs_tx,excepted_endpoints,10044
prs_tx,exceptions,27
prs_tx,hold_slack_ns,0.09696
prs_tx,max_delays_ns,12.82
prs_tx,period_ns,12.82
prs_tx,power_mw,157.173
prs_tx,setup_slack_ns,0.356776
prs_tx,synth_cells,37232
prs_tx,timed_endpoints,62005
prs_tx,wire_length_um,2.79034e+06
