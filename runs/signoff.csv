name,figure,value
scupper,bench_block_cycles,2104
scupper,bench_lanes,2
scupper,block_cycles_times_lanes,4208
scupper,cell_area_um2,7665.48
scupper,core_area_um2,139265
scupper,die_area_um2,139265
scupper,excepted_endpoints,0
scupper,exceptions,2
scupper,hold_slack_ns,0.008672
scupper,period_ns,0.941
scupper,power_mw,221.492
scupper,setup_slack_ns,0.033293
scupper,synth_cells,28877
scupper,timed_endpoints,47602
scupper,wire_length_um,1.28806e+06
scupper_part,bench_cycles,9063
scupper_part,cell_area_um2,5087.44
scupper_part,core_area_um2,10808.3
scupper_part,die_area_um2,10839.1
scupper_part,excepted_endpoints,0
scupper_part,exceptions,2
scupper_part,hold_slack_ns,0.00522
scupper_part,period_ns,0.941
scupper_part,power_mw,23.696
scupper_part,setup_slack_ns,0.024264
scupper_part,synth_cells,26549
scupper_part,timed_endpoints,28104
scupper_part,wire_length_um,174438
