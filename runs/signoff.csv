name,figure,value
nopal_fde,bench_cycles_per_block,2037
nopal_fde,bench_floor_words,4
nopal_fde,bench_loop_cycles,1081
nopal_fde,cell_area_um2,1.06344e+06
nopal_fde,core_area_um2,3.6313e+06
nopal_fde,die_area_um2,3.79908e+06
nopal_fde,excepted_endpoints,1792
nopal_fde,exceptions,23
nopal_fde,hold_slack_ns,0.025113
nopal_fde,max_delays_ns,57.5
nopal_fde,period_ns,7.5
nopal_fde,power_mw,55.4907
nopal_fde,setup_slack_ns,0.380448
nopal_fde,synth_cells,56914
nopal_fde,timed_endpoints,50729
nopal_fde,wire_length_um,2.8941e+06
