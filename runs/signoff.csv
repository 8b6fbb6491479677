name,figure,value
scupper,bench_block_cycles,2104
scupper,bench_lanes,2
scupper,block_cycles_times_lanes,4208
scupper,cell_area_um2,6939.57
scupper,core_area_um2,139265
scupper,die_area_um2,139265
scupper,excepted_endpoints,0
scupper,exceptions,2
scupper,hold_slack_ns,0.009094
scupper,period_ns,0.941
scupper,power_mw,193.918
scupper,setup_slack_ns,0.050444
scupper,synth_cells,25672
scupper,timed_endpoints,47694
scupper,wire_length_um,1.21816e+06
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
