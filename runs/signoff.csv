name,figure,value
scupper,bench_block_cycles,2104
scupper,bench_lanes,2
scupper,block_cycles_times_lanes,4208
scupper,cell_area_um2,7423.74
scupper,core_area_um2,139265
scupper,die_area_um2,139265
scupper,excepted_endpoints,0
scupper,exceptions,2
scupper,hold_slack_ns,0.008819
scupper,period_ns,0.941
scupper,power_mw,194
scupper,setup_slack_ns,0.038443
scupper,synth_cells,25672
scupper,timed_endpoints,47694
scupper,wire_length_um,1.22647e+06
scupper_l4,bench_block_cycles,1328
scupper_l4,bench_lanes,4
scupper_l4,block_cycles_times_lanes,5312
scupper_l4,cell_area_um2,7548.9
scupper_l4,core_area_um2,154835
scupper_l4,die_area_um2,154835
scupper_l4,excepted_endpoints,0
scupper_l4,exceptions,2
scupper_l4,hold_slack_ns,0.009166
scupper_l4,period_ns,0.941
scupper_l4,power_mw,223.193
scupper_l4,setup_slack_ns,0.032203
scupper_l4,synth_cells,25709
scupper_l4,timed_endpoints,47694
scupper_l4,wire_length_um,1.31331e+06
scupper_l4_part,bench_cycles,5959
scupper_l4_part,cell_area_um2,5887.77
scupper_l4_part,core_area_um2,12282.2
scupper_l4_part,die_area_um2,12317.2
scupper_l4_part,excepted_endpoints,0
scupper_l4_part,exceptions,2
scupper_l4_part,hold_slack_ns,0.004788
scupper_l4_part,period_ns,0.941
scupper_l4_part,power_mw,23.4234
scupper_l4_part,setup_slack_ns,0.030453
scupper_l4_part,synth_cells,30155
scupper_l4_part,timed_endpoints,32888
scupper_l4_part,wire_length_um,191103
scupper_part,bench_cycles,9063
scupper_part,cell_area_um2,4646.24
scupper_part,core_area_um2,10808.3
scupper_part,die_area_um2,10839.1
scupper_part,excepted_endpoints,0
scupper_part,exceptions,2
scupper_part,hold_slack_ns,0.005812
scupper_part,period_ns,0.941
scupper_part,power_mw,20.6872
scupper_part,setup_slack_ns,0.035247
scupper_part,synth_cells,23136
scupper_part,timed_endpoints,28208
scupper_part,wire_length_um,156162
