name,figure,value
eacc,bench_decided_ui_fraction,1
eacc,bench_decision_latency_cycles,3
eacc,bench_lane_points_per_cycle,1.0004
eacc,bench_threshold_latency_cycles,6
eacc,cell_area_um2,12719.1
eacc,core_area_um2,31259.5
eacc,die_area_um2,32836.5
eacc,excepted_endpoints,984
eacc,exceptions,16
eacc,hold_slack_ns,0.009729
eacc,max_delays_ns,0.6667
eacc,period_ns,0.6667
eacc,power_mw,192.748
eacc,setup_slack_ns,0.012111
eacc,synth_cells,64942
eacc,timed_endpoints,78434
eacc,wire_length_um,781750
