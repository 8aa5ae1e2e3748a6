name,figure,value
fre,bench_sustained_pairs_per_cycle,1.809
fre,cell_area_um2,8262.65
fre,core_area_um2,19069.2
fre,die_area_um2,20304.7
fre,excepted_endpoints,784
fre,exceptions,18
fre,hold_slack_ns,0.00338
fre,max_delays_ns,14.8889
fre,period_ns,0.888889
fre,power_mw,83.5955
fre,setup_slack_ns,0.019153
fre,synth_cells,41474
fre,timed_endpoints,49162
fre,wire_length_um,360259
