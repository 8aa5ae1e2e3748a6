name,figure,value
fre,bench_sustained_pairs_per_cycle,1.809
fre,cell_area_um2,8916.8
fre,core_area_um2,20006
fre,die_area_um2,21271
fre,excepted_endpoints,784
fre,exceptions,18
fre,hold_slack_ns,0.012045
fre,max_delays_ns,14.889
fre,period_ns,0.88889
fre,power_mw,85.026
fre,setup_slack_ns,0.040467
fre,synth_cells,41474
fre,timed_endpoints,49162
fre,wire_length_um,381820
