name,figure,value
ele,bench_samples_per_cycle,1.95
ele,cell_area_um2,11922.8
ele,core_area_um2,36288.1
ele,die_area_um2,37986.6
ele,excepted_endpoints,934
ele,exceptions,11
ele,hold_slack_ns,0.010266
ele,max_delays_ns,0.909
ele,period_ns,0.909
ele,power_mw,58.6759
ele,setup_slack_ns,0.010961
ele,synth_cells,78460
ele,timed_endpoints,45060
ele,wire_length_um,418756
