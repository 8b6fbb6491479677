# Top level global route and repair

set top_corners {slow fast}
set top_contract_views 1
source flow/top/setup.tcl
source flow/top/stage_reports.tcl
load_stage 4_1_cts
set_routing_layers -signal $top_min_layer-$top_max_layer -clock $top_clock_min_layer-$top_max_layer
set_global_routing_layer_adjustment $top_min_layer-$top_max_layer $top_route_adjustment

# Return the gcell edges that the last global route left over capacity.
proc overflow_edges {} {
  set report $::top_reports/5_1_grt_congestion.rpt
  if {![file exists $report]} {
    return 0
  }
  return [regexp -all -line {^violation type} [exec cat $report]]
}

# The router accepts a route with overflow, so the stage counts the
# congested edges of its report. Edges over the reserve of the layer
# adjustment still have free tracks, so they are reported and the stage
# stops only on more than the set count.
file delete $top_reports/5_1_grt_congestion.rpt
global_route -congestion_iterations $top_route_iterations -congestion_report_file $top_reports/5_1_grt_congestion.rpt -verbose
set overflow [overflow_edges]
puts "flow: global route overflow on $overflow gcell edges"
if {$overflow > $top_route_overflow_limit} {
  stage_fail "global route left $overflow gcell edges over capacity"
}

# Read the constraints again on the routed wires, so that the port delays
# count from the register nearest the mean clock arrival.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage 5_0_grt

# repair on the global routes
global_route -start_incremental
repair_design -slew_margin $top_slew_margin
repair_top_setup
repair_top_hold

# Repair slew again on the buffers that the timing repairs put in, and on
# the scan enable's tree. The repair passes over a net held by case
# analysis, but sign-off holds that tree's slews to the limits in both
# modes, so the case analysis is lifted for this step.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $top_slew_margin
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
global_connect
detailed_placement
check_placement -verbose
file delete $top_reports/5_1_grt_congestion.rpt
global_route -end_incremental -congestion_report_file $top_reports/5_1_grt_congestion.rpt
set overflow [overflow_edges]
puts "flow: overflow after repair on $overflow gcell edges"
if {$overflow > $top_route_overflow_limit} {
  stage_fail "global route after repair left $overflow gcell edges over capacity"
}

# The kit's technology has no antenna rules, so the count must be zero.
set antennas [check_antennas -report_file $top_reports/5_1_grt_antennas.rpt]
puts "flow: antenna violations on global routes $antennas"
if {$antennas != 0} {
  stage_fail "$antennas antenna violations on global routes"
}

estimate_parasitics -global_routing
report_stage 5_1_grt
set figures [open $top_reports/5_1_grt_figures.rpt a]
puts $figures "overflow_edges $overflow"
close $figures
save_stage 5_1_grt
