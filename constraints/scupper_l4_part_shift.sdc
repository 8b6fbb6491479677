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
# Each output is signed off for a load of 0.1 to 20 fF from the top's
# wires and pins: the early times at the lightest load and the late ones
# at the heaviest. Without a limit the top's layouts gave 0.5 to 21 fF;
# its repair keeps each load under 15 fF.
set_load -min 0.1 [all_outputs]
set_load -max 20 [all_outputs]

# budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains, with the functional mode's minimums. The maximums split a
# shift cycle at each hop: a partition's scan_out is ready 4,000 ps after
# the edge, the next partition takes its scan_in up to 4,500 ps after it,
# and the top's wire between them gets the 500 ps between. The top's
# scan_in pins have 4,000 ps outside, which leaves 500 ps to the first
# partition, and the last partition's scan_out feeds the spine's flops.
set_input_delay {*}$outside -max 4500 [get_ports scan_in*]
set_input_delay {*}$outside -min 15 [get_ports scan_in*]
set_output_delay {*}$outside -max 6000 [get_ports scan_out*]
set_output_delay {*}$outside -min -10 [get_ports scan_out*]

# functional inputs
set_input_delay {*}$outside -max 4000 [get_ports {ri_* sb_* sq_* rst_n part_id* scan_en}]
set_input_delay {*}$outside -min 40 [get_ports {ri_* sb_* sq_* rst_n part_id* scan_en}]

# functional outputs
set_output_delay {*}$outside -max 4000 [get_ports {ro_* pn_* fn_*}]
set_output_delay {*}$outside -min -10 [get_ports {ro_* pn_* fn_*}]
