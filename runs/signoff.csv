name,figure,value
nopal_fde,bench_cycles_per_block,2037
nopal_fde,bench_floor_words,4
nopal_fde,bench_loop_cycles,1081
nopal_fde,cell_area_um2,1.08843e+06
nopal_fde,core_area_um2,3.69491e+06
nopal_fde,die_area_um2,3.86413e+06
nopal_fde,excepted_endpoints,1792
nopal_fde,exceptions,23
nopal_fde,hold_slack_ns,0.062644
nopal_fde,max_delays_ns,56.667
nopal_fde,period_ns,6.667
nopal_fde,power_mw,61.1674
nopal_fde,setup_slack_ns,0.375175
nopal_fde,synth_cells,57970
nopal_fde,timed_endpoints,53276
nopal_fde,wire_length_um,3.01659e+06
