# Four-lane partition constraints, scan shift mode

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
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Hold the scan enable high, because this mode times the chains from scan_in
# through every scan flop to scan_out and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# port drivers and loads
# Timing views are written with timing_views set to 1, so that the driver of
# the clock port does not end up in every arc of the view.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains, with the functional mode's minimums
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 15 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min -10 [get_ports scan_out*]

# functional inputs
set_input_delay {*}$outside -max 4000 [get_ports {ri_* sb_* sq_* rst_n part_id* scan_en}]
set_input_delay {*}$outside -min 40 [get_ports {ri_* sb_* sq_* rst_n part_id* scan_en}]

# functional outputs
set_output_delay {*}$outside -max 4000 [get_ports {ro_* pn_* fn_*}]
set_output_delay {*}$outside -min -10 [get_ports {ro_* pn_* fn_*}]
