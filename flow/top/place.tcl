# Top level global placement and scan stitching

source flow/top/setup.tcl
load_stage 2_4_merge
set block [ord::get_db_block]
set_routing_layers -signal $top_min_layer-$top_max_layer

# Keep the egress station's registers in the east column at the strip's
# level, next to the out_* pins. Left free, its row buffers spread along the
# strip and crowd the horizontal tracks that the spine buses need.
set column_x 0
set strip_low 0
set strip_high [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $top_part_master} {
    continue
  }
  set box [$inst getBBox]
  set column_x [expr {max($column_x, [$box xMax])}]
  if {[$inst getOrient] eq "MX"} {
    set strip_low [expr {max($strip_low, [$box yMax])}]
  } else {
    set strip_high [expr {min($strip_high, [$box yMin])}]
  }
}
set column_x [expr {$column_x + round(($top_channel + $top_macro_halo_x) * [$block getDbUnitsPerMicron])}]
set region [odb::dbRegion_create $block egress]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $column_x $strip_low [[$block getDieArea] xMax] $strip_high
set group [odb::dbGroup_create $region egress]
set members 0
foreach inst [$block getInsts] {
  if {[string match $top_egress_pattern [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  stage_fail "no instance matches $top_egress_pattern"
}
puts "flow: $members egress cells kept east of x [expr {$column_x / double([$block getDbUnitsPerMicron])}]"

# Place once for the flop locations alone. Timing-driven placement would
# buffer the partitions' scan nets, which the stitching below expects whole.
global_placement -density $top_density -random_seed $top_seed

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

# Return the partition instance with an index.
proc partition {index} {
  set inst [[ord::get_db_block] findInst u_part$index]
  if {$inst eq "NULL"} {
    stage_fail "no partition u_part$index"
  }
  return $inst
}

# spine scan flops by location
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]
if {$count < $top_chains} {
  stage_fail "only $count spine scan flops"
}

# Cut the spine flops into one band per chain, south to north. Each chain
# enters the partitions first, as the netlist connects scan_in, and leaves
# u_part7 at the east end of the spine. Its band then runs west along the
# south half and back east along the north half, to scan_out on the east
# edge.
set first_part [partition 0]
set last_part [partition 7]
set chain_report [open $top_reports/chains.rpt w]
for {set chain 0} {$chain < $top_chains} {incr chain} {
  set first [expr {$chain * $count / $top_chains}]
  set last [expr {($chain + 1) * $count / $top_chains - 1}]
  set band [lrange $flops $first $last]
  set middle [expr {[llength $band] / 2}]
  set order [concat \
    [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$middle - 1}]]] \
    [lsort -integer -increasing -index 1 [lrange $band $middle end]]]

  # check that scan_in still feeds the first partition, as in the netlist
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    stage_fail "chain $chain has no scan ports"
  }
  set part_in [$first_part findITerm "scan_in\[$chain\]"]
  if {$part_in eq "NULL" || [$part_in getNet] eq "NULL" || [$part_in getNet] ne [$scan_in getNet]} {
    stage_fail "scan_in\[$chain\] does not feed [$first_part getName]"
  }

  # stitch the last partition's scan output through the band
  set part_out [$last_part findITerm "scan_out\[$chain\]"]
  if {$part_out eq "NULL"} {
    stage_fail "[$last_part getName] has no scan_out\[$chain\]"
  }
  set previous [net_of $part_out "part_scan_out\[$chain\]"]
  foreach entry $order {
    set inst [lindex $entry 0]
    set scan_pin [$inst findITerm SI]
    if {[$scan_pin getNet] ne "NULL"} {
      $scan_pin disconnect
    }
    $scan_pin connect $previous
    set previous [net_of [$inst findITerm QN] "[$inst getName]__qn"]
  }

  # The band's last flop drives scan_out in place of the constant that the
  # netlist has there.
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old ne "NULL"} {
    remove_unloaded $old
  }
  puts $chain_report "chain $chain u_part0 to u_part7 then spine flops [llength $order] first [[lindex $order 0 0] getName] last [[lindex $order end 0] getName]"
  puts "flow: chain $chain stitched through the partitions and [llength $order] spine flops"
}
close $chain_report

# Check that every partition passes each chain to the next one.
for {set index 0} {$index < 7} {incr index} {
  set from [partition $index]
  set to [partition [expr {$index + 1}]]
  for {set chain 0} {$chain < $top_chains} {incr chain} {
    set out_net [[$from findITerm "scan_out\[$chain\]"] getNet]
    set in_net [[$to findITerm "scan_in\[$chain\]"] getNet]
    if {$out_net eq "NULL" || $out_net ne $in_net} {
      stage_fail "chain $chain breaks between [$from getName] and [$to getName]"
    }
  }
}

# Give every tie load its own tie cell, so that no constant runs the spine.
set tie_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^TIE(HI|LO)} [$master getName]] && [$master getName] ni $tie_masters} {
    lappend tie_masters [$master getName]
  }
}
foreach master_name $tie_masters {
  set output [expr {[string match TIEHI* $master_name] ? "H" : "L"}]
  repair_tie_fanout -separation 0.5 $master_name/$output
}

# timing-driven placement with the chains and ties
global_connect
global_placement -timing_driven -density $top_density -random_seed $top_seed

save_stage 3_1_place
