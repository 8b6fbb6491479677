# Top level detailed route, fill and checks

set top_corners {slow fast}
set top_contract_views 1
source flow/top/setup.tcl
source flow/top/stage_reports.tcl
load_stage 5_1_grt
set block [ord::get_db_block]
set_routing_layers -signal $top_min_layer-$top_max_layer -clock $top_clock_min_layer-$top_max_layer

# detailed route
set drc_report $top_reports/5_2_route_drc.rpt
file delete $drc_report
detailed_route -bottom_routing_layer $top_min_layer -top_routing_layer $top_max_layer \
  -output_drc $drc_report -verbose 1
if {![file exists $drc_report]} {
  stage_fail "the router wrote no violation report"
}
set violations [regexp -all -line {^\s*violation type} [exec cat $drc_report]]
puts "flow: router violations $violations"

# Repair slew, setup and hold once more on the extracted wires, which came
# out slower than the global route's estimate on a few long nets, and route
# the changed nets again. The scan enable's case analysis is lifted for the
# slew repair, as at the global route. On the four-lane top the update
# engine's paths left the global route up to 39 ps short, so setup is
# repaired here too.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $top_dir/5_2_route_repair.spef
read_spef $top_dir/5_2_route_repair.spef
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $top_route_slew_margin
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
repair_top_setup
repair_top_hold
# The hold repair judges the slew of its own delay cells on estimated wires,
# and on the four-lane top one of them drove an egress register's input at
# 0.3218 ns against the 0.32 ns limit once extracted. Repair slew on what it
# added, with the delay cells free so that one can grow within its kind, and
# then hold again at the ends that this left short of the margin alone.
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells $kit_hold_cells]
repair_design -slew_margin $top_route_slew_margin
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
repair_top_hold
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental
file delete $drc_report
detailed_route -bottom_routing_layer $top_min_layer -top_routing_layer $top_max_layer \
  -output_drc $drc_report -verbose 1
if {![file exists $drc_report]} {
  stage_fail "the router wrote no violation report after the repair"
}
set violations [regexp -all -line {^\s*violation type} [exec cat $drc_report]]
puts "flow: router violations after the repair $violations"

# The kit's technology has no antenna rules, so the count must be zero.
set antennas [check_antennas -report_file $top_reports/5_2_route_antennas.rpt]
puts "flow: antenna violations $antennas"
if {$antennas != 0} {
  stage_fail "$antennas antenna violations after detailed route"
}

# Check that no signal wire lies above the top routing layer, since M8 and
# M9 carry the supply mesh alone.
set top_level [[[ord::get_db_tech] findLayer $top_max_layer] getRoutingLevel]
set itr [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set high 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  odb::dbWireShapeItr_begin $itr $wire
  while {[odb::dbWireShapeItr_next $itr $shape]} {
    incr shapes
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr high
    }
  }
}
puts "flow: $shapes signal shapes checked, $high above $top_max_layer"
if {$shapes == 0} {
  stage_fail "no routed signal shape, so the layer check read nothing"
}
if {$high > 0} {
  stage_fail "$high signal shapes above $top_max_layer"
}

# fill
filler_placement $top_fill_cells
global_connect
check_placement -verbose

save_stage 5_2_route

# Extract after saving, because extraction drops the router's patches.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $top_dir/5_2_route.spef
read_spef $top_dir/5_2_route.spef

# Read the constraints again on the extracted wires, so that the port
# delays count from the register nearest the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
report_stage 5_2_route
set figures [open $top_reports/5_2_route_figures.rpt a]
puts $figures "router_violations $violations"
close $figures
