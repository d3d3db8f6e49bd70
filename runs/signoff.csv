name,figure,value
ele,bench_samples_per_cycle,1.95
ele,cell_area_um2,11841.5
ele,core_area_um2,36288.1
ele,die_area_um2,37986.6
ele,excepted_endpoints,934
ele,exceptions,12
ele,hold_slack_ns,0.006267
ele,max_delays_ns,0.909
ele,period_ns,0.909
ele,power_mw,58.5414
ele,setup_slack_ns,0.011592
ele,synth_cells,77880
ele,timed_endpoints,36324
ele,wire_length_um,412046
