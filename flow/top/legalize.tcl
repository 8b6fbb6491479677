# Top level placement legalization

source flow/top/setup.tcl
load_stage 3_1_place
set_routing_layers -signal $top_min_layer-$top_max_layer

# electrical repair
estimate_parasitics -placement
repair_design

# legalize
global_connect
detailed_placement

# setup repair of the long spine runs, then legalize again
estimate_parasitics -placement
repair_timing -setup
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# timing at the placed stage
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $top_reports/placed_setup.rpt
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 10 \
  -fields {slew cap fanout} -digits 1 > $top_reports/placed_setup_internal.rpt
report_checks -path_delay max -from [all_inputs] -group_path_count 5 -digits 1 > $top_reports/placed_setup_inputs.rpt
report_checks -path_delay max -to [all_outputs] -group_path_count 5 -digits 1 > $top_reports/placed_setup_outputs.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $top_reports/placed_hold.rpt

# spine buses, one report each
set buses {
  ingress {-to {u_part*/ri_*}}
  broadcast {-to {u_part*/sb_* u_part*/sq_*}}
  egress {-from {u_part*/ro_*}}
  powers {-from {u_part*/pn_* u_part*/fn_*}}
}
foreach {bus selection} $buses {
  lassign $selection direction patterns
  report_checks -path_delay max $direction [get_pins $patterns] -group_path_count 5 \
    -fields {slew cap fanout} -digits 1 > $top_reports/placed_bus_$bus.rpt
  report_checks -path_delay max $direction [get_pins $patterns] -format end -group_path_count 2000 \
    > $top_reports/placed_bus_${bus}_ends.rpt
}

# summary figures
report_worst_slack -max -digits 1 > $top_reports/placed_wns.rpt
report_tns -digits 1 > $top_reports/placed_tns.rpt
report_design_area > $top_reports/placed_area.rpt
puts "flow: placed [exec cat $top_reports/placed_wns.rpt] [exec cat $top_reports/placed_tns.rpt]"

# Fail on an unconstrained endpoint or a constraint that matched nothing.
report_check_types -max_slew -max_capacitance -violators > $top_reports/placed_electrical.rpt
check_setup -verbose > $top_reports/placed_check_setup.rpt
set findings [string trim [exec cat $top_reports/placed_check_setup.rpt]]
if {$findings ne ""} {
  puts $findings
  stage_fail "timing setup check has findings, see $top_reports/placed_check_setup.rpt"
}

# Fail on an unconnected supply.
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_2_legal
