# Top level timing repair after the clock tree

set top_corners {slow fast}
set top_contract_views 1
source flow/top/setup.tcl
source flow/top/stage_reports.tcl
load_stage 4_0_tree
set_routing_layers -signal $top_min_layer-$top_max_layer -clock $top_clock_min_layer-$top_max_layer
set_wire_rc -clock -layer $top_clock_wire_layer
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair at both corners
repair_top_setup
repair_top_hold

# legalize
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 4_1_cts

# memory clock arrivals
set memory_report [open $top_reports/4_1_cts_memory_clocks.rpt w]
foreach corner $top_corners {
  foreach pin [memory_clock_pins] {
    with_output_to_variable text [list report_arrival -scene $corner -digits 1 $pin]
    puts $memory_report "$corner $pin [string trim $text]"
  }
}
close $memory_report

save_stage 4_1_cts
