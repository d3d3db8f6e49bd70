name,figure,value
ele,bench_samples_per_cycle,1.95
ele,cell_area_um2,11710.6
ele,core_area_um2,36288.1
ele,die_area_um2,37986.6
ele,excepted_endpoints,882
ele,exceptions,12
ele,hold_slack_ns,0.010675
ele,max_delays_ns,1
ele,period_ns,1
ele,power_mw,67.2596
ele,setup_slack_ns,0.046411
ele,synth_cells,77753
ele,timed_endpoints,36312
ele,wire_length_um,407965
