# Top level scan chains by clock leaf

source flow/scan_restitch.tcl
set block [ord::get_db_block]
estimate_parasitics -placement

# Each chain's spine segment runs from u_part7's scan output to the scan
# output port. The partitions' order is the netlist's.
set last_part [$block findInst u_part7]
if {$last_part eq "NULL"} {
  stage_fail "no partition u_part7"
}
set partition_arrivals [partition_latencies]
set last_window {}
foreach scene {fast slow} {
  set latency [dict get $partition_arrivals $scene u_part7]
  dict set last_window $scene [list $latency $latency]
}
set heads {}
set tails {}
set starts {}
set ends {}
for {set chain 0} {$chain < $top_chains} {incr chain} {
  set part_out [$last_part findITerm "scan_out\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$part_out eq "NULL" || [$part_out getNet] eq "NULL" || $scan_out eq "NULL"} {
    stage_fail "chain $chain has no scan output at u_part7 or at the port"
  }
  lappend heads [chain_head [$part_out getNet]]
  lappend tails [chain_tail $scan_out]
  lappend starts [list u_part7 {*}[box_centre [$part_out getBBox]] $last_window]
  lappend ends [list [$scan_out getName] {*}[box_centre [$scan_out getBBox]] {}]
}

# Cut the spine flops into horizontal bands, one a chain, as placement did.
set report [open $top_reports/4_0_chains.rpt w]
puts $report "Scan chains of $top_top by clock leaf, spine segments\n"
set spine_mean [restitch_chains $heads $tails y $top_scan_skew_cost $starts $ends $report]

# Hops between the partitions are the same on every chain. A partition's
# arrival is that of its clock pin with the tree inside it, and the scan
# input's that of the spine flops' mean, from which its delay counts.
puts $report "partition hops of every chain"
puts $report [format "  %-8s %-8s %7s %7s" launch capture skew_ff skew_ss]
set previous scan_in
for {set index 0} {$index < 8} {incr index} {
  set skews {}
  foreach scene {fast slow} {
    lassign [dict get $spine_mean $scene] early late
    set launch [expr {$previous eq "scan_in" ? ($early + $late) / 2.0 : [dict get $partition_arrivals $scene $previous]}]
    lappend skews [expr {[dict get $partition_arrivals $scene u_part$index] - $launch}]
  }
  puts $report [format "  %-8s %-8s %+7.1f %+7.1f" $previous u_part$index {*}$skews]
  set previous u_part$index
}
close $report
