# Partition scan chains by clock leaf

source flow/scan_restitch.tcl
set block [ord::get_db_block]
estimate_parasitics -placement

# chain ends at the scan ports
set heads {}
set tails {}
set starts {}
set ends {}
for {set chain 0} {$chain < $part_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
    stage_fail "chain $chain has no scan ports"
  }
  lappend heads [chain_head [$scan_in getNet]]
  lappend tails [chain_tail $scan_out]
  lappend starts [list [$scan_in getName] {*}[box_centre [$scan_in getBBox]] {}]
  lappend ends [list [$scan_out getName] {*}[box_centre [$scan_out getBBox]] {}]
}

# Cut the flops into vertical strips, one a chain, as placement did.
set report [open $part_reports/4_0_chains.rpt w]
puts $report "Scan chains of $part_top by clock leaf\n"
restitch_chains $heads $tails x $part_scan_skew_cost $starts $ends $report
close $report
