name,figure,value
eacc,bench_decided_ui_fraction,1
eacc,bench_decision_latency_cycles,3
eacc,bench_lane_points_per_cycle,1.0004
eacc,bench_threshold_latency_cycles,6
eacc,cell_area_um2,13072.9
eacc,core_area_um2,32360.6
eacc,die_area_um2,33965.6
eacc,excepted_endpoints,984
eacc,exceptions,16
eacc,hold_slack_ns,0.002201
eacc,max_delays_ns,1.2381
eacc,period_ns,0.6667
eacc,power_mw,194.466
eacc,setup_slack_ns,0.035056
eacc,synth_cells,69234
eacc,timed_endpoints,78362
eacc,wire_length_um,783244
eacc_56g,bench_decided_ui_fraction,1
eacc_56g,bench_decision_latency_cycles,3
eacc_56g,bench_lane_points_per_cycle,1.0004
eacc_56g,bench_threshold_latency_cycles,6
eacc_56g,cell_area_um2,13072.9
eacc_56g,core_area_um2,32360.6
eacc_56g,die_area_um2,33965.6
eacc_56g,excepted_endpoints,984
eacc_56g,exceptions,16
eacc_56g,hold_slack_ns,0.002201
eacc_56g,max_delays_ns,0.5714
eacc_56g,period_ns,0.5714
eacc_56g,power_mw,226.47
eacc_56g,setup_slack_ns,0.001756
eacc_56g,synth_cells,69234
eacc_56g,timed_endpoints,78362
eacc_56g,wire_length_um,783244
