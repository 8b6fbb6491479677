# Partition global route and repair

set part_corners {slow fast}
source flow/part/setup.tcl
source flow/part/stage_reports.tcl
load_stage 4_1_cts
set_routing_layers -signal $part_min_layer-$part_max_layer -clock $part_clock_min_layer-$part_max_layer
set_global_routing_layer_adjustment $part_min_layer-$part_max_layer $part_route_adjustment

# Route without -allow_congestion, so that any overflow stops the stage.
global_route -congestion_report_file $part_reports/5_1_grt_congestion.rpt -verbose

# Read the constraints again on the routed wires, so that the port delays
# count from the register nearest the mean clock arrival.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage 5_0_grt

# repair on the global routes
global_route -start_incremental
# The outputs are timed at both ends of their load range: setup at the
# heaviest load and hold at the lightest, so hold delay on an output path
# costs setup time that its port buffer must win back. Setup is repaired
# again after hold, and the hold repairs keep the setup margin.
repair_design
repair_timing -setup -setup_margin $part_setup_margin
repair_hold_with_delay_cells $part_hold_margin $part_setup_margin
repair_timing -setup -setup_margin $part_setup_margin
repair_hold_with_delay_cells $part_hold_margin $part_setup_margin
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $part_reports/5_1_grt_congestion.rpt

# The kit's technology has no antenna rules, so the count must be zero.
set antennas [check_antennas -report_file $part_reports/5_1_grt_antennas.rpt]
puts "flow: antenna violations on global routes $antennas"
if {$antennas != 0} {
  stage_fail "$antennas antenna violations on global routes"
}

estimate_parasitics -global_routing
report_stage 5_1_grt
save_stage 5_1_grt
