name,figure,value
ele,bench_samples_per_cycle,1.95
ele,cell_area_um2,11621.5
ele,core_area_um2,36321.7
ele,die_area_um2,38021.1
ele,excepted_endpoints,882
ele,exceptions,12
ele,hold_slack_ns,0.001309
ele,max_delays_ns,1
ele,period_ns,1
ele,power_mw,67.1514
ele,setup_slack_ns,0.051049
ele,synth_cells,77753
ele,timed_endpoints,36312
ele,wire_length_um,404014
