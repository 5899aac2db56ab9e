name,figure,value
dep_slice-base,bench_latency_cycles,28
dep_slice-base,bench_pair_interval_cycles,4
dep_slice-base,cell_area_um2,3956.21
dep_slice-base,core_area_um2,21208.6
dep_slice-base,die_area_um2,21888
dep_slice-base,excepted_endpoints,0
dep_slice-base,exceptions,2
dep_slice-base,hold_slack_ns,0.006625
dep_slice-base,period_ns,0.9
dep_slice-base,power_mw,39.3816
dep_slice-base,setup_slack_ns,0.005174
dep_slice-base,synth_cells,26917
dep_slice-base,timed_endpoints,12722
dep_slice-base,wire_length_um,239474
dep_slice-eco,bench_latency_cycles,28
dep_slice-eco,bench_pair_interval_cycles,4
dep_slice-eco,cell_area_um2,3956.21
dep_slice-eco,core_area_um2,21208.6
dep_slice-eco,die_area_um2,21888
dep_slice-eco,excepted_endpoints,0
dep_slice-eco,exceptions,2
dep_slice-eco,hold_slack_ns,0.006625
dep_slice-eco,period_ns,0.9
dep_slice-eco,power_mw,39.3816
dep_slice-eco,setup_slack_ns,0.005174
dep_slice-eco,synth_cells,26917
dep_slice-eco,timed_endpoints,12722
dep_slice-eco,wire_length_um,239474
