name,figure,value
larkana_uoc,bench_hit_uops_per_cycle,8
larkana_uoc,bench_peak_end_ns,1664.1
larkana_uoc,bench_peak_start_ns,773.976
larkana_uoc,cell_area_um2,12689.2
larkana_uoc,core_area_um2,63937.8
larkana_uoc,die_area_um2,66187.8
larkana_uoc,excepted_endpoints,0
larkana_uoc,exceptions,9
larkana_uoc,hold_slack_ns,0.013888
larkana_uoc,period_ns,0.952
larkana_uoc,power_mw,108.255
larkana_uoc,setup_slack_ns,0.042847
larkana_uoc,synth_cells,67832
larkana_uoc,timed_endpoints,139426
larkana_uoc,wire_length_um,1.07667e+06
larkana_uoc_1g2,bench_hit_uops_per_cycle,8
larkana_uoc_1g2,bench_peak_end_ns,1457.83
larkana_uoc_1g2,bench_peak_start_ns,678.042
larkana_uoc_1g2,cell_area_um2,13739.7
larkana_uoc_1g2,core_area_um2,63937.8
larkana_uoc_1g2,die_area_um2,66187.8
larkana_uoc_1g2,excepted_endpoints,0
larkana_uoc_1g2,exceptions,9
larkana_uoc_1g2,hold_slack_ns,0.010728
larkana_uoc_1g2,period_ns,0.833
larkana_uoc_1g2,power_mw,126.602
larkana_uoc_1g2,setup_slack_ns,0.040869
larkana_uoc_1g2,synth_cells,69128
larkana_uoc_1g2,timed_endpoints,139426
larkana_uoc_1g2,wire_length_um,1.15675e+06
larkana_uoc_1g2_ar,bench_hit_uops_per_cycle,8
larkana_uoc_1g2_ar,bench_peak_end_ns,1457.83
larkana_uoc_1g2_ar,bench_peak_start_ns,678.042
larkana_uoc_1g2_ar,cell_area_um2,10941.4
larkana_uoc_1g2_ar,core_area_um2,63937.8
larkana_uoc_1g2_ar,die_area_um2,66187.8
larkana_uoc_1g2_ar,excepted_endpoints,0
larkana_uoc_1g2_ar,exceptions,9
larkana_uoc_1g2_ar,hold_slack_ns,0.00548
larkana_uoc_1g2_ar,logic_power_mw,19.1554
larkana_uoc_1g2_ar,period_ns,0.833
larkana_uoc_1g2_ar,power_mw,103.061
larkana_uoc_1g2_ar,setup_slack_ns,0.039799
larkana_uoc_1g2_ar,synth_cells,49188
larkana_uoc_1g2_ar,timed_endpoints,140307
larkana_uoc_1g2_ar,wire_length_um,1.16849e+06
larkana_uoc_1g2_eco2,bench_hit_uops_per_cycle,8
larkana_uoc_1g2_eco2,bench_peak_end_ns,1457.83
larkana_uoc_1g2_eco2,bench_peak_start_ns,678.042
larkana_uoc_1g2_eco2,cell_area_um2,13891.9
larkana_uoc_1g2_eco2,core_area_um2,63937.8
larkana_uoc_1g2_eco2,die_area_um2,66187.8
larkana_uoc_1g2_eco2,excepted_endpoints,0
larkana_uoc_1g2_eco2,exceptions,9
larkana_uoc_1g2_eco2,hold_slack_ns,0.011683
larkana_uoc_1g2_eco2,period_ns,0.833
larkana_uoc_1g2_eco2,power_mw,126.615
larkana_uoc_1g2_eco2,setup_slack_ns,0.040738
larkana_uoc_1g2_eco2,synth_cells,69561
larkana_uoc_1g2_eco2,timed_endpoints,139439
larkana_uoc_1g2_eco2,wire_length_um,1.16144e+06
larkana_uoc_1g2_fix,bench_hit_uops_per_cycle,8
larkana_uoc_1g2_fix,bench_peak_end_ns,1457.83
larkana_uoc_1g2_fix,bench_peak_start_ns,678.042
larkana_uoc_1g2_fix,cell_area_um2,10943.6
larkana_uoc_1g2_fix,core_area_um2,63937.8
larkana_uoc_1g2_fix,die_area_um2,66187.8
larkana_uoc_1g2_fix,excepted_endpoints,0
larkana_uoc_1g2_fix,exceptions,9
larkana_uoc_1g2_fix,hold_slack_ns,0.004016
larkana_uoc_1g2_fix,logic_power_mw,19.1339
larkana_uoc_1g2_fix,period_ns,0.833
larkana_uoc_1g2_fix,power_mw,103.037
larkana_uoc_1g2_fix,setup_slack_ns,0.032323
larkana_uoc_1g2_fix,synth_cells,49227
larkana_uoc_1g2_fix,timed_endpoints,140335
larkana_uoc_1g2_fix,wire_length_um,1.14072e+06
larkana_uoc_1g2_lp,bench_hit_uops_per_cycle,8
larkana_uoc_1g2_lp,bench_peak_end_ns,1457.83
larkana_uoc_1g2_lp,bench_peak_start_ns,678.042
larkana_uoc_1g2_lp,cell_area_um2,12718.3
larkana_uoc_1g2_lp,core_area_um2,63937.8
larkana_uoc_1g2_lp,die_area_um2,66187.8
larkana_uoc_1g2_lp,excepted_endpoints,0
larkana_uoc_1g2_lp,exceptions,9
larkana_uoc_1g2_lp,hold_slack_ns,0.007838
larkana_uoc_1g2_lp,logic_power_mw,19.1842
larkana_uoc_1g2_lp,period_ns,0.833
larkana_uoc_1g2_lp,power_mw,103.09
larkana_uoc_1g2_lp,setup_slack_ns,0.040076
larkana_uoc_1g2_lp,synth_cells,49188
larkana_uoc_1g2_lp,timed_endpoints,140307
larkana_uoc_1g2_lp,wire_length_um,1.12051e+06
larkana_uoc_eco1,bench_hit_uops_per_cycle,8
larkana_uoc_eco1,bench_peak_end_ns,1664.1
larkana_uoc_eco1,bench_peak_start_ns,773.976
larkana_uoc_eco1,cell_area_um2,12689.4
larkana_uoc_eco1,core_area_um2,63937.8
larkana_uoc_eco1,die_area_um2,66187.8
larkana_uoc_eco1,excepted_endpoints,0
larkana_uoc_eco1,exceptions,9
larkana_uoc_eco1,hold_slack_ns,0.013942
larkana_uoc_eco1,period_ns,0.952
larkana_uoc_eco1,power_mw,108.255
larkana_uoc_eco1,setup_slack_ns,0.04285
larkana_uoc_eco1,synth_cells,68238
larkana_uoc_eco1,timed_endpoints,139426
larkana_uoc_eco1,wire_length_um,1.07671e+06
