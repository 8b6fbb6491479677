name,figure,value
scupper,bench_block_cycles,2104
scupper,bench_lanes,2
scupper,block_cycles_times_lanes,4208
scupper,cell_area_um2,6472.7
scupper,core_area_um2,139265
scupper,die_area_um2,139265
scupper,excepted_endpoints,0
scupper,exceptions,2
scupper,hold_slack_ns,0.004421
scupper,period_ns,0.941
scupper,power_mw,195.01
scupper,setup_slack_ns,0.030009
scupper,synth_cells,25672
scupper,timed_endpoints,47694
scupper,wire_length_um,1.21883e+06
scupper_l4,bench_block_cycles,1328
scupper_l4,bench_lanes,4
scupper_l4,block_cycles_times_lanes,5312
scupper_l4,cell_area_um2,6597.01
scupper_l4,core_area_um2,154835
scupper_l4,die_area_um2,154835
scupper_l4,excepted_endpoints,0
scupper_l4,exceptions,2
scupper_l4,hold_slack_ns,0.002613
scupper_l4,period_ns,0.941
scupper_l4,power_mw,223.661
scupper_l4,setup_slack_ns,0.030671
scupper_l4,synth_cells,25709
scupper_l4,timed_endpoints,47694
scupper_l4,wire_length_um,1.30466e+06
scupper_l4_part,bench_cycles,5959
scupper_l4_part,cell_area_um2,5633.55
scupper_l4_part,core_area_um2,12282.2
scupper_l4_part,die_area_um2,12317.2
scupper_l4_part,excepted_endpoints,0
scupper_l4_part,exceptions,2
scupper_l4_part,hold_slack_ns,0.002703
scupper_l4_part,period_ns,0.941
scupper_l4_part,power_mw,23.5525
scupper_l4_part,setup_slack_ns,0.036863
scupper_l4_part,synth_cells,29920
scupper_l4_part,timed_endpoints,32888
scupper_l4_part,wire_length_um,189867
scupper_part,bench_cycles,9063
scupper_part,cell_area_um2,4456.3
scupper_part,core_area_um2,10808.3
scupper_part,die_area_um2,10839.1
scupper_part,excepted_endpoints,0
scupper_part,exceptions,2
scupper_part,hold_slack_ns,0.002674
scupper_part,period_ns,0.941
scupper_part,power_mw,20.8328
scupper_part,setup_slack_ns,0.02034
scupper_part,synth_cells,23153
scupper_part,timed_endpoints,28208
scupper_part,wire_length_um,156818
