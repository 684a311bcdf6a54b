name,figure,value
eacc,bench_decided_ui_fraction,1
eacc,bench_decision_latency_cycles,3
eacc,bench_lane_points_per_cycle,1.0004
eacc,bench_threshold_latency_cycles,6
eacc,cell_area_um2,12629.9
eacc,core_area_um2,32360.6
eacc,die_area_um2,33965.6
eacc,excepted_endpoints,984
eacc,exceptions,16
eacc,hold_slack_ns,0.009511
eacc,max_delays_ns,0.6667
eacc,period_ns,0.6667
eacc,power_mw,191.638
eacc,setup_slack_ns,0.011645
eacc,synth_cells,64942
eacc,timed_endpoints,78434
eacc,wire_length_um,764130
