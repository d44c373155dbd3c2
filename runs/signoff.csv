name,figure,value
nopal_fde,bench_cycles_per_block,2037
nopal_fde,bench_loop_cycles,1081
nopal_fde,cell_area_um2,1.09674e+06
nopal_fde,core_area_um2,3.76152e+06
nopal_fde,die_area_um2,3.93224e+06
nopal_fde,excepted_endpoints,1768
nopal_fde,exceptions,23
nopal_fde,hold_slack_ns,0.069211
nopal_fde,max_delays_ns,57.5
nopal_fde,period_ns,7.5
nopal_fde,power_mw,99.1123
nopal_fde,setup_slack_ns,0.521023
nopal_fde,synth_cells,62557
nopal_fde,timed_endpoints,50890
nopal_fde,wire_length_um,3.02958e+06
