name,figure,value
icr,bench_cycles,9725
icr,bench_events_per_kcycle,1000
icr,bench_full_end_ns,37203
icr,bench_full_start_ns,22584
icr,bench_idle_end_ns,66457
icr,bench_idle_start_ns,52345
icr,cell_area_um2,795555
icr,core_area_um2,2.69264e+06
icr,die_area_um2,2.7995e+06
icr,excepted_endpoints,498
icr,exceptions,19
icr,hold_slack_ns,0.071275
icr,max_delays_ns,67.1428
icr,period_ns,7.1428
icr,power_mw,17.1736
icr,setup_slack_ns,0.259673
icr,synth_cells,27375
icr,timed_endpoints,27216
icr,wire_length_um,3.87396e+06
icr_160,bench_cycles,9824
icr_160,bench_events_per_kcycle,1000
icr_160,bench_full_end_ns,32795
icr_160,bench_full_start_ns,20001
icr_160,bench_idle_end_ns,58395
icr_160,bench_idle_start_ns,46045
icr_160,cell_area_um2,802725
icr_160,core_area_um2,2.69264e+06
icr_160,die_area_um2,2.7995e+06
icr_160,excepted_endpoints,1522
icr_160,exceptions,21
icr_160,hold_slack_ns,0.106717
icr_160,max_delays_ns,66.25
icr_160,multicycles,3
icr_160,period_ns,6.25
icr_160,power_mw,20.2967
icr_160,setup_slack_ns,0.250392
icr_160,synth_cells,27851
icr_160,timed_endpoints,27344
icr_160,wire_length_um,3.95394e+06
icr_d3,bench_cycles,9725
icr_d3,bench_events_per_kcycle,1000
icr_d3,bench_full_end_ns,37203
icr_d3,bench_full_start_ns,22584
icr_d3,bench_idle_end_ns,66457
icr_d3,bench_idle_start_ns,52345
icr_d3,cell_area_um2,651208
icr_d3,core_area_um2,2.19229e+06
icr_d3,die_area_um2,2.28882e+06
icr_d3,excepted_endpoints,498
icr_d3,exceptions,19
icr_d3,hold_slack_ns,0.094773
icr_d3,max_delays_ns,67.1428
icr_d3,period_ns,7.1428
icr_d3,power_mw,15.1704
icr_d3,setup_slack_ns,0.163027
icr_d3,synth_cells,22276
icr_d3,timed_endpoints,22417
icr_d3,wire_length_um,2.98246e+06
