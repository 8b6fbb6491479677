name,figure,value
scupper_part,bench_block_cycles,2104
scupper_part,bench_lanes,2
scupper_part,cell_area_um2,5083.58
scupper_part,core_area_um2,10808.3
scupper_part,die_area_um2,10839.1
scupper_part,excepted_endpoints,0
scupper_part,exceptions,2
scupper_part,hold_slack_ns,0.005697
scupper_part,period_ns,0.941
scupper_part,power_mw,23.8583
scupper_part,setup_slack_ns,0.025338
scupper_part,synth_cells,26651
scupper_part,timed_endpoints,28104
scupper_part,wire_length_um,176055
