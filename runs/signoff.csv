name,figure,value
icr,bench_cycles,9725
icr,bench_events_per_kcycle,1000
icr,bench_full_end_ns,37203
icr,bench_full_start_ns,22584
icr,bench_idle_end_ns,66457
icr,bench_idle_start_ns,52345
icr,cell_area_um2,812356
icr,core_area_um2,2.69264e+06
icr,die_area_um2,2.7995e+06
icr,excepted_endpoints,498
icr,exceptions,19
icr,hold_slack_ns,0.100099
icr,max_delays_ns,67.1428
icr,period_ns,7.1428
icr,power_mw,21.67
icr,setup_slack_ns,0.178611
icr,synth_cells,30179
icr,timed_endpoints,27045
icr,wire_length_um,3.77348e+06
