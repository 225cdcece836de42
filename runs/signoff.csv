name,figure,value
tvd_tile,bench_group_cycles,9274
tvd_tile,bench_iter_end_ns,179282
tvd_tile,bench_iter_start_ns,100803
tvd_tile,cell_area_um2,452577
tvd_tile,core_area_um2,2.39046e+06
tvd_tile,die_area_um2,2.45731e+06
tvd_tile,excepted_endpoints,1244
tvd_tile,exceptions,7
tvd_tile,hold_slack_ns,0.072347
tvd_tile,max_delays_ns,3.9
tvd_tile,multicycles,3
tvd_tile,period_ns,9.708
tvd_tile,power_mw,69.4199
tvd_tile,setup_slack_ns,0.30687
tvd_tile,synth_cells,15369
tvd_tile,timed_endpoints,19423
tvd_tile,wire_length_um,1.05474e+06
tvd_top,bench_group_cycles,9274
tvd_top,bench_iter_end_ns,179282
tvd_top,bench_iter_start_ns,100803
tvd_top,cell_area_um2,647144
tvd_top,core_area_um2,1.09977e+07
tvd_top,die_area_um2,1.19838e+07
tvd_top,excepted_endpoints,2396
tvd_top,exceptions,16
tvd_top,hold_slack_ns,0.094105
tvd_top,max_delays_ns,54.708
tvd_top,period_ns,9.708
tvd_top,power_mw,286.844
tvd_top,setup_slack_ns,0.345548
tvd_top,synth_cells,19158
tvd_top,timed_endpoints,37338
tvd_top,wire_length_um,2.19555e+06
tvd_top_eco,bench_group_cycles,9274
tvd_top_eco,bench_iter_end_ns,179282
tvd_top_eco,bench_iter_start_ns,100803
tvd_top_eco,cell_area_um2,638097
tvd_top_eco,core_area_um2,1.09977e+07
tvd_top_eco,die_area_um2,1.19838e+07
tvd_top_eco,excepted_endpoints,2390
tvd_top_eco,exceptions,18
tvd_top_eco,hold_slack_ns,0.114478
tvd_top_eco,max_delays_ns,54.708
tvd_top_eco,period_ns,9.708
tvd_top_eco,power_mw,311.063
tvd_top_eco,setup_slack_ns,0.201935
tvd_top_eco,synth_cells,19061
tvd_top_eco,timed_endpoints,37317
tvd_top_eco,wire_length_um,2.15753e+06
