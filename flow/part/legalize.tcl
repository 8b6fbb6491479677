# Partition placement legalization

source flow/part/setup.tcl
load_stage 3_1_place
set_routing_layers -signal $part_min_layer-$part_max_layer

# electrical repair
estimate_parasitics -placement
repair_design

# legalize
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# timing at the placed stage
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $part_reports/placed_setup.rpt
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 10 \
  -fields {slew cap fanout} -digits 1 > $part_reports/placed_setup_internal.rpt
report_checks -path_delay max -from [all_inputs] -group_path_count 5 -digits 1 > $part_reports/placed_setup_inputs.rpt
report_checks -path_delay max -to [all_outputs] -group_path_count 5 -digits 1 > $part_reports/placed_setup_outputs.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $part_reports/placed_hold.rpt
report_worst_slack -max -digits 1 > $part_reports/placed_wns.rpt
report_tns -digits 1 > $part_reports/placed_tns.rpt
report_design_area > $part_reports/placed_area.rpt
report_check_types -max_slew -max_capacitance -violators > $part_reports/placed_electrical.rpt
puts "flow: placed [exec cat $part_reports/placed_wns.rpt] [exec cat $part_reports/placed_tns.rpt]"

# Fail on an unconstrained endpoint.
check_setup -verbose > $part_reports/placed_check_setup.rpt
set findings [string trim [exec cat $part_reports/placed_check_setup.rpt]]
if {$findings ne ""} {
  puts $findings
  stage_fail "timing setup check has findings, see $part_reports/placed_check_setup.rpt"
}

# Fail on an unconnected supply.
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_2_legal
