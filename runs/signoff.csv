name,figure,value
dep_slice-base,bench_latency_cycles,27
dep_slice-base,bench_pair_interval_cycles,2
dep_slice-base,cell_area_um2,4475.35
dep_slice-base,core_area_um2,22198.9
dep_slice-base,die_area_um2,22900
dep_slice-base,excepted_endpoints,0
dep_slice-base,exceptions,2
dep_slice-base,hold_slack_ns,0.004383
dep_slice-base,period_ns,0.9
dep_slice-base,power_mw,39.7165
dep_slice-base,setup_slack_ns,0.01152
dep_slice-base,synth_cells,32718
dep_slice-base,timed_endpoints,13932
dep_slice-base,wire_length_um,263052
