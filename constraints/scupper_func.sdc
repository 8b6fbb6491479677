# Top constraints, functional mode

# clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so they are derated 10% each way.
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Hold the scan enable low, because this mode times the functional paths
# and leaves the scan multiplexers and clock gate test pins out.
set_case_analysis 0 [get_ports scan_en]

# port drivers and loads
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ingress stream
set_input_delay {*}$outside -max 425 [get_ports {in_valid in_kind* in_first in_data*}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_kind* in_first in_data*}]
set_output_delay {*}$outside -max 470 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# egress stream
set_input_delay {*}$outside -max 425 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_output_delay {*}$outside -max 470 [get_ports {out_valid out_first out_data* err_sync}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_first out_data* err_sync}]

# reset
# rst_n is asynchronous and reaches only the clear pins of the two
# synchronizer flops, where the budget of every functional port is timed as
# recovery and removal. Every other register takes the assertion from the
# reset tree's trunk register, the only one that samples the synchronizer.
set_input_delay {*}$outside -max 425 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan
set_input_delay {*}$outside -max 425 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 470 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
