name,figure,value
barrow_cp,bench_dispatches_per_kcycle,500
barrow_cp,bench_idle_end_ns,10013
barrow_cp,bench_idle_start_ns,4013
barrow_cp,bench_workload_end_ns,5146
barrow_cp,bench_workload_start_ns,2794
barrow_cp,cell_area_um2,10847
barrow_cp,core_area_um2,45027.2
barrow_cp,die_area_um2,46918.7
barrow_cp,excepted_endpoints,648
barrow_cp,exceptions,26
barrow_cp,hold_slack_ns,0.007327
barrow_cp,max_delays_ns,1.176
barrow_cp,period_ns,1.176
barrow_cp,power_mw,54.2193
barrow_cp,setup_slack_ns,0.010036
barrow_cp,synth_cells,62223
barrow_cp,timed_endpoints,144574
barrow_cp,wire_length_um,977987
