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
fre_1g25,bench_sustained_pairs_per_cycle,1.804
fre_1g25,cell_area_um2,8283.67
fre_1g25,core_area_um2,19069.2
fre_1g25,die_area_um2,20304.7
fre_1g25,excepted_endpoints,788
fre_1g25,exceptions,18
fre_1g25,hold_slack_ns,0.003665
fre_1g25,max_delays_ns,14.8
fre_1g25,period_ns,0.8
fre_1g25,power_mw,91.2621
fre_1g25,setup_slack_ns,0.017083
fre_1g25,synth_cells,41820
fre_1g25,timed_endpoints,49178
fre_1g25,wire_length_um,368619
fre_eco1,bench_sustained_pairs_per_cycle,1.809
fre_eco1,cell_area_um2,8268.77
fre_eco1,core_area_um2,19069.2
fre_eco1,die_area_um2,20304.7
fre_eco1,excepted_endpoints,788
fre_eco1,exceptions,18
fre_eco1,hold_slack_ns,0.00338
fre_eco1,max_delays_ns,14.8889
fre_eco1,period_ns,0.888889
fre_eco1,power_mw,83.3633
fre_eco1,setup_slack_ns,0.019984
fre_eco1,synth_cells,41637
fre_eco1,timed_endpoints,49174
fre_eco1,wire_length_um,360478
fre_eco2,bench_sustained_pairs_per_cycle,1.809
fre_eco2,cell_area_um2,8344.31
fre_eco2,core_area_um2,19069.2
fre_eco2,die_area_um2,20304.7
fre_eco2,excepted_endpoints,792
fre_eco2,exceptions,18
fre_eco2,hold_slack_ns,0.003384
fre_eco2,max_delays_ns,14.8889
fre_eco2,period_ns,0.888889
fre_eco2,power_mw,83.3706
fre_eco2,setup_slack_ns,0.020005
fre_eco2,synth_cells,41395
fre_eco2,timed_endpoints,49186
fre_eco2,wire_length_um,361123
fre_eco3,bench_sustained_pairs_per_cycle,1.805
fre_eco3,cell_area_um2,8283.86
fre_eco3,core_area_um2,19069.2
fre_eco3,die_area_um2,20304.7
fre_eco3,excepted_endpoints,792
fre_eco3,exceptions,18
fre_eco3,hold_slack_ns,0.002102
fre_eco3,max_delays_ns,14.8889
fre_eco3,period_ns,0.888889
fre_eco3,power_mw,83.3343
fre_eco3,setup_slack_ns,0.016697
fre_eco3,synth_cells,41463
fre_eco3,timed_endpoints,49190
fre_eco3,wire_length_um,354211
fre_eco4,bench_sustained_pairs_per_cycle,1.804
fre_eco4,cell_area_um2,8282.46
fre_eco4,core_area_um2,19069.2
fre_eco4,die_area_um2,20304.7
fre_eco4,excepted_endpoints,792
fre_eco4,exceptions,18
fre_eco4,hold_slack_ns,0.00321
fre_eco4,max_delays_ns,14.8889
fre_eco4,period_ns,0.888889
fre_eco4,power_mw,83.2779
fre_eco4,setup_slack_ns,0.038813
fre_eco4,synth_cells,41449
fre_eco4,timed_endpoints,49190
fre_eco4,wire_length_um,364134
fre_spare,bench_sustained_pairs_per_cycle,1.809
fre_spare,cell_area_um2,8344.31
fre_spare,core_area_um2,19069.2
fre_spare,die_area_um2,20304.7
fre_spare,excepted_endpoints,788
fre_spare,exceptions,18
fre_spare,hold_slack_ns,0.003384
fre_spare,max_delays_ns,14.8889
fre_spare,period_ns,0.888889
fre_spare,power_mw,83.3655
fre_spare,setup_slack_ns,0.01994
fre_spare,synth_cells,41637
fre_spare,timed_endpoints,49174
fre_spare,wire_length_um,360958
