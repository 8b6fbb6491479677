# Top constraints, scan shift mode

# clock
create_clock -name clk -period 10000 [get_ports clk]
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

# Hold the scan enable high, because this mode times the chains from scan_in
# through every scan flop to scan_out and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# port drivers and loads
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional inputs
set_input_delay {*}$outside -max 4000 [get_ports {in_valid in_kind* in_first in_data* out_ready rst_n scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_kind* in_first in_data* out_ready rst_n scan_en}]

# functional outputs
set_output_delay {*}$outside -max 4000 [get_ports {in_ready out_valid out_first out_data* err_sync}]
set_output_delay {*}$outside -min 0 [get_ports {in_ready out_valid out_first out_data* err_sync}]
