# Partition constraints, functional mode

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
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Hold the scan enable low, because this mode times the functional paths
# and leaves the scan multiplexers and clock gate test pins out.
set_case_analysis 0 [get_ports scan_en]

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

# Every port is registered at both ends, so the partition keeps only its
# pin-to-register paths and the spine's long wires get the rest of the
# cycle. In flat routed timing the broadcasts reach the far pairs' pins up
# to 637 ps after the mean clock arrival, and the returns from the far pair
# need up to 667 ps to the east column, past the OR merge. The partition's
# own output paths take under 200 ps, so the returns get 690 ps.

# The minimums split the hold window at the port. The spine's registered
# inputs reach the pins at least 30 ps after the reference register's early
# edge, and the partition's outputs change no earlier than 10 ps after it.
# Scan inputs come from the previous partition's chain and get 15 ps.

# ingress rows, scale broadcast and sequencer commands
set_input_delay {*}$outside -max 650 [get_ports {ri_* sb_* sq_*}]
set_input_delay {*}$outside -min 30 [get_ports {ri_* sb_* sq_*}]

# reset tree, strap and scan
set_input_delay {*}$outside -max 600 [get_ports {rst_n part_id* scan_en scan_in*}]
set_input_delay {*}$outside -min 30 [get_ports {rst_n part_id* scan_en}]
set_input_delay {*}$outside -min 15 [get_ports scan_in*]

# egress rows, pass and fill powers
set_output_delay {*}$outside -max 690 [get_ports {ro_* pn_* fn_*}]
set_output_delay {*}$outside -min -10 [get_ports {ro_* pn_* fn_*}]

# scan outputs
set_output_delay {*}$outside -max 650 [get_ports scan_out*]
set_output_delay {*}$outside -min -10 [get_ports scan_out*]
