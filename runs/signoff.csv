name,figure,value
nopal_fde,bench_cycles_per_block,2037
nopal_fde,bench_loop_cycles,1081
nopal_fde,cell_area_um2,1.03184e+06
nopal_fde,core_area_um2,3.59491e+06
nopal_fde,die_area_um2,3.76184e+06
nopal_fde,excepted_endpoints,1760
nopal_fde,exceptions,23
nopal_fde,hold_slack_ns,0.057094
nopal_fde,max_delays_ns,57.5
nopal_fde,period_ns,7.5
nopal_fde,power_mw,96.2477
nopal_fde,setup_slack_ns,0.6292
nopal_fde,synth_cells,56327
nopal_fde,timed_endpoints,49657
nopal_fde,wire_length_um,2.79628e+06
