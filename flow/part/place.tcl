# Partition global placement and scan stitching

source flow/part/setup.tcl
load_stage 2_3_scan
set block [ord::get_db_block]
set_routing_layers -signal $part_min_layer-$part_max_layer

# first placement
global_placement -timing_driven -density $part_density -random_seed $part_seed

# Return the net on an instance pin or port, making one if it has none.
proc net_of {object name} {
  set net [$object getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $object connect $net
  }
  return $net
}

# Remove cells that drive nothing, walking back from a net that lost its loads.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    puts "flow: removed unloaded [$inst getName]"
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unloaded $input
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# scan flops by location
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]

# Cut the flops into one vertical strip per chain, west to east. Each chain
# runs up the west half of its strip and down the east half, so that it
# starts and ends near the spine edge where its ports are.
set chain_report [open $part_reports/chains.rpt w]
for {set chain 0} {$chain < $part_chains} {incr chain} {
  set first [expr {$chain * $count / $part_chains}]
  set last [expr {($chain + 1) * $count / $part_chains - 1}]
  set strip [lrange $flops $first $last]
  set middle [expr {[llength $strip] / 2}]
  set order [concat \
    [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$middle - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $strip $middle end]]]

  # stitch scan_in through every flop to scan_out
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    stage_fail "chain $chain has no scan ports"
  }
  set previous [net_of $scan_in "scan_in\[$chain\]"]
  foreach entry $order {
    set inst [lindex $entry 0]
    set scan_pin [$inst findITerm SI]
    if {[$scan_pin getNet] ne "NULL"} {
      $scan_pin disconnect
    }
    $scan_pin connect $previous
    set previous [net_of [$inst findITerm QN] "[$inst getName]__qn"]
  }
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old ne "NULL"} {
    remove_unloaded $old
  }
  puts $chain_report "chain $chain flops [llength $order] first [[lindex $order 0 0] getName] last [[lindex $order end 0] getName]"
  puts "flow: chain $chain stitched through [llength $order] flops"
}
close $chain_report

# placement with the chains
global_connect
global_placement -timing_driven -incremental -density $part_density -random_seed $part_seed

save_stage 3_1_place
