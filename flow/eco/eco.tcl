# Functional ECO on the routed top

set top_corners {slow fast}
set top_contract_views 1
source flow/top/setup.tcl
source flow/top/stage_reports.tcl

# load the routed base
read_db $::env(ECO_BASE_DB)
read_sdc $::env(TOP_SDC)
source $kit_dir/setRC.tcl
if {[info exists ::env(TOP_TOOL_SETTINGS)] && $::env(TOP_TOOL_SETTINGS) ne ""} {
  source $::env(TOP_TOOL_SETTINGS)
}
set block [ord::get_db_block]
set_routing_layers -signal $top_min_layer-$top_max_layer -clock $top_clock_min_layer-$top_max_layer
set_global_routing_layer_adjustment $top_min_layer-$top_max_layer $top_route_adjustment
puts "eco: loaded $::env(ECO_BASE_DB)"

# Time the database on extracted wires, with the constraints read again so
# that the port delays count from the register nearest the mean arrival.
proc time_extracted {stage} {
  extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
  write_spef $::top_dir/$stage.spef
  read_spef $::top_dir/$stage.spef
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
  report_stage $stage
}

# Return {name length} of every routed signal net, to find the nets whose
# wiring the stage changed, the router's own choices included.
proc wire_lengths {} {
  set lengths [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial]} {
      dict set lengths [$net getName] [$wire getLength]
    }
  }
  return $lengths
}

# Return {name {master x y}} of every cell but fill.
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $::top_fill_cells} {
      continue
    }
    lassign [$inst getLocation] x y
    dict set places [$inst getName] [list [$master getName] $x $y]
  }
  return $places
}

# Remove the fill within a window around each given cell, so that the
# legalizer finds free sites next to it, and return {name master x y orient} of
# each. The windows are kept by row, so that the fill is read once.
proc free_sites {insts} {
  set block [ord::get_db_block]
  set reach_x [ord::microns_to_dbu $::eco_window_x]
  set reach_y [ord::microns_to_dbu $::eco_window_y]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set windows [dict create]
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set box [list [expr {$x - $reach_x}] [expr {$y - $reach_y}] [expr {$x + $reach_x}] [expr {$y + $reach_y}]]
    for {set row [expr {($y - $reach_y) / $row_height}]} {$row <= ($y + $reach_y) / $row_height} {incr row} {
      dict lappend windows $row $box
    }
  }
  set removed {}
  foreach fill [$block getInsts] {
    if {[[$fill getMaster] getName] ni $::top_fill_cells} {
      continue
    }
    set row [expr {[lindex [$fill getLocation] 1] / $row_height}]
    if {![dict exists $windows $row]} {
      continue
    }
    set fill_box [$fill getBBox]
    foreach box [dict get $windows $row] {
      lassign $box low_x low_y high_x high_y
      if {[$fill_box xMax] > $low_x && [$fill_box xMin] < $high_x && [$fill_box yMax] > $low_y && [$fill_box yMin] < $high_y} {
        lappend removed [list [$fill getName] [[$fill getMaster] getName] {*}[$fill getLocation] [$fill getOrient]]
        odb::dbInst_destroy $fill
        break
      }
    }
  }
  return $removed
}

# Put back the removed fill that no cell now covers, under its own name,
# and return the names of the fill that stays removed.
proc restore_fill {removed} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $::top_fill_cells} {
      continue
    }
    set box [$inst getBBox]
    dict lappend cells [expr {[$box yMin] / $row_height}] [list [$box xMin] [$box xMax]]
  }
  set lost {}
  foreach fill $removed {
    lassign $fill name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set high_x [expr {$x + [$master getWidth]}]
    set covered 0
    set row [expr {$y / $row_height}]
    if {[dict exists $cells $row]} {
      foreach span [dict get $cells $row] {
        lassign $span low high
        if {$low < $high_x && $high > $x} {
          set covered 1
          break
        }
      }
    }
    if {$covered} {
      lappend lost $name
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $lost
}

# Legalize the given cells with every other cell locked in place, and
# return the others to their status.
proc legalize_alone {insts} {
  set moving [dict create]
  foreach inst $insts {
    dict set moving [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Fill is removed around a new cell this far in x and y, in microns.
set eco_window_x 2.0
set eco_window_y 0.6

time_extracted eco_before
set start [cell_places]
set start_wires [wire_lengths]
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
set touched [dict create]
set removed_fill {}
global_route -start_incremental

# apply the patch
source flow/eco/edit.tcl

# Place each new cell at the mean place of the cells that it connects, the
# ones next to the base first, then legalize the new cells alone. A base
# net that the patch takes over counts by its driver alone, so that its
# other loads do not pull the new cell away.
proc neighbour_place {inst placed} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set base_net [dict exists $::start_nets [$net getName]]
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![dict exists $placed [$other_inst getName]]} {
        continue
      }
      if {$base_net && ![$other isOutputSignal]} {
        continue
      }
      lassign [$other_inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set placed $start
set waiting $new_cells
while {[llength $waiting] > 0} {
  set next {}
  foreach inst $waiting {
    set place [neighbour_place $inst $placed]
    if {$place eq ""} {
      lappend next $inst
      continue
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  if {[llength $next] == [llength $waiting]} {
    stage_fail "[llength $next] new cells connect to nothing placed"
  }
  set waiting $next
}
set freed [free_sites $new_cells]
legalize_alone $new_cells
set removed_fill [concat $removed_fill [restore_fill $freed]]
global_connect

# Route the nets whose pins changed again, and the new ones.
proc route_touched {} {
  set block [ord::get_db_block]
  foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::top_reports/eco_congestion.rpt
  set drc_report $::top_reports/eco_route_drc.rpt
  file delete $drc_report
  detailed_route -bottom_routing_layer $::top_min_layer -top_routing_layer $::top_max_layer \
    -output_drc $drc_report -verbose 1
  if {![file exists $drc_report]} {
    stage_fail "the router wrote no violation report"
  }
  set violations [regexp -all -line {^\s*violation type} [exec cat $drc_report]]
  puts "eco: router violations $violations after routing [dict size $::touched] nets"
  if {$violations > 0} {
    stage_fail "$violations router violations"
  }
}
route_touched

# Repair on extracted wires with the flow's margins, in the patch alone, with
# the partitions read as their budgets state them. Every cell and net
# outside the patch is held, so that paths of the base that already sit
# inside the repair's margins are left as they were signed off. The cells
# that the repair adds or resizes are legalized alone.
time_extracted eco_patched
set patch_nets $touched
set patch_cells [dict create]
foreach inst $new_cells {
  dict set patch_cells [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {![dict exists $patch_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $patch_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
set before_repair [cell_places]
global_route -start_incremental
set touched [dict create]
repair_timing -setup -setup_margin $top_setup_margin
repair_timing -hold -hold_margin $top_hold_margin {*}$hold_repair_options
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] in $top_fill_cells} {
    continue
  }
  if {![dict exists $before_repair $name] || [lindex [dict get $before_repair $name] 0] ne [[$inst getMaster] getName]} {
    lappend repaired $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
}
puts "eco: timing repair added or resized [llength $repaired] cells"
if {[llength $repaired] > 0} {
  set freed [free_sites $repaired]
  legalize_alone $repaired
  set removed_fill [concat $removed_fill [restore_fill $freed]]
  global_connect
  route_touched
} else {
  global_route -end_incremental
}

# fill and supplies
filler_placement -prefix ECO_FILLER_ $top_fill_cells
global_connect
check_placement -verbose
save_stage 6_final
write_verilog -remove_cells [concat $top_fill_cells [list $kit_tap_cell]] $top_dir/6_final.v

# Extract after saving, because extraction drops the router's patches.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $top_dir/6_final.spef
read_spef $top_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
report_stage eco_after

# changes against the base
set end_places [cell_places]
set end_wires [wire_lengths]
set rerouted [dict create]
dict for {name length} $end_wires {
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] != $length} {
    dict set rerouted $name 1
  }
}
set added {}
set removed {}
set resized {}
set moved {}
dict for {name place} $end_places {
  if {![dict exists $start $name]} {
    lappend added "$name [lindex $place 0]"
    continue
  }
  lassign [dict get $start $name] master x y
  if {[lindex $place 0] ne $master} {
    lappend resized "$name $master [lindex $place 0]"
  }
  if {[lindex $place 1] != $x || [lindex $place 2] != $y} {
    lappend moved $name
  }
}
dict for {name place} $start {
  if {![dict exists $end_places $name]} {
    lappend removed $name
  }
}

# ECO report
set report [open $top_reports/eco.rpt w]
puts $report "base $::env(ECO_BASE_DB)"
puts $report "patch $::env(ECO_PATCH)"
foreach end $patch_ends {
  puts $report "cone_end [lindex $end 0]"
}
puts $report "cells_added [llength $added]"
puts $report "cells_removed [llength $removed]"
puts $report "cells_resized [llength $resized]"
puts $report "cells_moved [llength $moved]"
puts $report "fill_removed [llength $removed_fill]"
puts $report "nets_rerouted [dict size $rerouted]"
foreach stage {eco_before eco_after} {
  set figures [lindex [split [exec cat $top_reports/${stage}_figures.rpt] \n] 0]
  foreach key {setup_slow_wns hold_slow_wns setup_fast_wns hold_fast_wns} {
    puts $report "${stage}_$key [dict get $figures $key]"
  }
}
foreach line $added {
  puts $report "added $line"
}
foreach name $removed {
  puts $report "removed $name"
}
foreach line $resized {
  puts $report "resized $line"
}
foreach name $moved {
  puts $report "moved $name"
}
foreach name $removed_fill {
  puts $report "fill_removed $name"
}
foreach name [dict keys $rerouted] {
  puts $report "rerouted $name"
}
close $report
puts "eco: added [llength $added], removed [llength $removed], resized [llength $resized], moved [llength $moved] cells, rerouted [dict size $rerouted] nets"
