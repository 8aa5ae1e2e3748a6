name,figure,value
fre,bench_sustained_pairs_per_cycle,1.809
fre,cell_area_um2,8907.27
fre,core_area_um2,20006.1
fre,die_area_um2,21271.4
fre,excepted_endpoints,784
fre,exceptions,18
fre,hold_slack_ns,0.012263
fre,max_delays_ns,14.8889
fre,period_ns,0.888889
fre,power_mw,84.98
fre,setup_slack_ns,0.038105
fre,synth_cells,41474
fre,timed_endpoints,49162
fre,wire_length_um,381433
