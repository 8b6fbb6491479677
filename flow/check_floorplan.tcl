# Partition floorplan and scan check

source flow/kit.tcl
source flow/part/settings.tcl
set part_dir $::env(PART_DIR)
# The clock tree stage restitches the scan chains, so the check reads the
# final layout.
set database $part_dir/6_final.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
set failures 0

# Print one result and count a failure.
proc check {name passed detail} {
  if {$passed} {
    puts "check: ok $name: $detail"
  } else {
    puts "check: FAIL $name: $detail"
    incr ::failures
  }
}

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set epsilon 1
proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}
puts "check: reading $database"

# outline
set die [$block getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
check outline_long_side [expr {$width > $height}] "[um $width] x [um $height] um, the long side must lie on the spine edge"
check outline_height [expr {abs($height - round($part_height * $dbu)) <= $epsilon}] "height [um $height] um against $part_height"
set step [expr {round($part_width_step * $dbu)}]
check outline_width_step [expr {$width % $step == 0}] "width [um $width] um on a $part_width_step um step"

# starting utilization from the floorplan stage
set figures {}
set report_file $part_dir/reports/floorplan.rpt
if {[file exists $report_file]} {
  set report [open $report_file]
  foreach line [split [string trim [read $report]] "\n"] {
    if {[llength $line] != 2} {
      check floorplan_report 0 "unparsed line '$line' in $report_file"
      continue
    }
    dict set figures {*}$line
  }
  close $report
}
if {[dict exists $figures width_um] && [dict exists $figures cell_area_um2] && [dict exists $figures macro_area_um2]} {
  set cells [dict get $figures cell_area_um2]
  set macros [dict get $figures macro_area_um2]
  set outline_width [dict get $figures width_um]
  set free [expr {$outline_width * $part_height - $macros}]
  set narrower_free [expr {($outline_width - $part_width_step) * $part_height - $macros}]
  set start [expr {$cells / $free}]
  check starting_utilization [expr {$start <= $part_utilization}] \
    [format "%.3f at %.3f um, target %.2f" $start $outline_width $part_utilization]

  # The outline is frozen, so it must still be the one that the frozen
  # netlist's cells gave: at or below the target, and over it one step
  # narrower.
  set frozen [expr {$part_frozen_cell_area / $free}]
  set frozen_narrower [expr {$part_frozen_cell_area / $narrower_free}]
  check frozen_outline [expr {$frozen <= $part_utilization && $frozen_narrower > $part_utilization}] \
    [format "frozen cells %.1f um2 at %.3f, %.3f one step narrower, target %.2f" \
      $part_frozen_cell_area $frozen $frozen_narrower $part_utilization]
  check outline_matches_floorplan [expr {abs($outline_width * $dbu - $width) <= $epsilon}] \
    "database width [um $width] um, floorplan width $outline_width um"
} else {
  check floorplan_report 0 "$report_file is missing or lacks its figures"
}

# macros by master
set banks {}
set scales {}
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY]}]
  if {[$master getName] eq $part_bank_master} {
    lappend banks $inst
  } elseif {[$master getName] eq $part_scale_master} {
    lappend scales $inst
  } else {
    check macro_master 0 "[$inst getName] is an unexpected macro [$master getName]"
  }
}
check macro_count [expr {[llength $banks] == 2 && [llength $scales] == 1}] \
  "[llength $banks] $part_bank_master and [llength $scales] $part_scale_master"

# Return the mean x of an instance's signal pins, less its centre.
proc pin_side {inst} {
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return 0
  }
  return [expr {$sum / $count - $centre}]
}

if {[llength $banks] == 2 && [llength $scales] == 1} {
  set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
  lassign $banks west east
  set scale [lindex $scales 0]
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set scale_box [$scale getBBox]
  check bank_west_flank [expr {[$west_box xMin] == [$die xMin]}] "[$west getName] at x [um [$west_box xMin]]"
  check bank_east_flank [expr {[$east_box xMax] == [$die xMax]}] "[$east getName] ends at x [um [$east_box xMax]]"
  check bank_west_pins_east [expr {[pin_side $west] > 0}] "[$west getName] orientation [$west getOrient]"
  check bank_east_pins_west [expr {[pin_side $east] < 0}] "[$east getName] orientation [$east getOrient]"
  check scale_between_banks [expr {[$scale_box xMin] > [$west_box xMax] && [$scale_box xMax] < [$east_box xMin]}] \
    "[$scale getName] from x [um [$scale_box xMin]] to [um [$scale_box xMax]]"
  foreach inst [list $west $east $scale] {
    set box [$inst getBBox]
    check macro_far_edge [expr {[$box yMax] == [$die yMax]}] "[$inst getName] top at y [um [$box yMax]]"
    check macro_pin_band [expr {[$box yMin] - [$die yMin] >= round($part_pin_band * $dbu) - $epsilon}] \
      "[$inst getName] leaves [um [expr {[$box yMin] - [$die yMin]}]] um along the spine edge"
    check macro_fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[$inst getName] is [$inst getPlacementStatus]"
    check macro_orientation [expr {[$inst getOrient] in {R0 MY}}] "[$inst getName] is [$inst getOrient], pins stay on M4 tracks"
  }
}

# Keep rows and cells out of each macro and its halo.
set halo [expr {round($part_macro_halo * $dbu)}]
set macro_boxes {}
foreach inst [concat $banks $scales] {
  set box [$inst getBBox]
  lappend macro_boxes [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc overlaps {box x0 y0 x1 y1} {
  lassign $box name mx0 my0 mx1 my1
  expr {$x0 < $mx1 - $::epsilon && $x1 > $mx0 + $::epsilon && $y0 < $my1 - $::epsilon && $y1 > $my0 + $::epsilon}
}
set row_hits 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macro_boxes {
    if {[overlaps $macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      incr row_hits
    }
  }
}
check macro_keepout_rows [expr {$row_hits == 0}] "$row_hits rows inside a macro halo of $part_macro_halo um"
set cell_hits {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
  }
  foreach macro $macro_boxes {
    if {[overlaps $macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      lappend cell_hits [$inst getName]
    }
  }
}
check macro_keepout_cells [expr {[llength $cell_hits] == 0}] "[llength $cell_hits] cells inside a macro halo [lrange $cell_hits 0 2]"
set placed [expr {$cell_area / (double($width) * $height - $macro_area)}]
check placed_utilization [expr {$placed <= $part_placed_utilization_max}] \
  [format "%.3f of the area left by the macros, at most %.2f" $placed $part_placed_utilization_max]

# ports on the spine edge
set wrong_side {}
set wrong_layer {}
set unplaced {}
set positions {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend unplaced $name
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne $part_max_layer} {
          lappend wrong_layer "$name on $layer"
        }
        continue
      }
      if {$layer ni $part_pin_layers} {
        lappend wrong_layer "$name on $layer"
      }
      if {[$box yMin] != [$die yMin]} {
        lappend wrong_side "$name at y [um [$box yMin]]"
      }
      dict set positions $name [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
check pins_placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] ports without a pin [lrange $unplaced 0 3]"
check pins_spine_edge [expr {[llength $wrong_side] == 0}] "[dict size $positions] signal pins, [llength $wrong_side] off the spine edge [lrange $wrong_side 0 3]"
check pins_layers [expr {[llength $wrong_layer] == 0}] "signal pins on $part_pin_layers, supply pins on $part_max_layer, [llength $wrong_layer] others [lrange $wrong_layer 0 3]"

# pins clear of the supply shapes on their layers
set supply_shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in $part_pin_layers && [$box yMin] < [$die yMin] + $dbu} {
        lappend supply_shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set crowded {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set gap [[$box getTechLayer] getSpacing]
      foreach shape $supply_shapes {
        lassign $shape shape_layer x0 y0 x1 y1
        if {$shape_layer eq $layer && [$box xMin] < $x1 + $gap && [$box xMax] > $x0 - $gap \
            && [$box yMin] < $y1 + $gap && [$box yMax] > $y0 - $gap} {
          lappend crowded "[$bterm getName] on $layer"
        }
      }
    }
  }
}
check pins_clear_of_supply [expr {[llength $crowded] == 0}] \
  "[llength $supply_shapes] supply shapes on $part_pin_layers within 1 um of the edge, [llength $crowded] pins too close [lrange $crowded 0 3]"

# pin groups in order along the edge, each in bit order
set previous_end -1
set order_faults {}
set taken {}
foreach group $part_pin_groups {
  set members {}
  foreach name [dict keys $positions] {
    foreach pattern $group {
      if {[string match $pattern $name] && $name ni $taken} {
        lappend members $name
        break
      }
    }
  }
  lappend taken {*}$members
  set members [lsort -dictionary $members]
  set xs [lmap name $members { dict get $positions $name }]
  if {$xs ne [lsort -integer $xs]} {
    lappend order_faults "{$group} not in bit order"
  }
  if {[llength $xs] > 0 && [lindex $xs 0] <= $previous_end} {
    lappend order_faults "{$group} overlaps the group before"
  }
  if {[llength $xs] > 0} {
    set previous_end [lindex $xs end]
  }
}
check pins_grouped [expr {[llength $order_faults] == 0}] "[llength $part_pin_groups] groups west to east [lrange $order_faults 0 2]"

# routing layers against the sign-off limit
set limit ""
set limits_file signoff/scupper_part.limits.toml
if {[file exists $limits_file]} {
  set limits [open $limits_file]
  regexp -line {^top_layer\s*=\s*"(\S+)"} [read $limits] -> limit
  close $limits
}
check routing_top_layer [expr {$limit ne "" && $part_max_layer eq $limit}] "flow routes to $part_max_layer, limit '$limit'"
set high_wires 0
set max_level [[$tech findLayer $part_max_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $max_level} {
        incr high_wires
      }
    }
  }
}
check routing_no_shapes_above [expr {$high_wires == 0}] "$high_wires supply shapes above $part_max_layer"

# every third free-layer track left to the top level
set free_layer [$tech findLayer $part_free_layer]
set grid [$block findTrackGrid $free_layer]
set kit_grid [kit_tracks $part_free_layer]
set track_pitch [expr {round([dict get $kit_grid -y_pitch] * $dbu)}]
set kit_offset [expr {round([dict get $kit_grid -y_offset] * $dbu)}]
set present {}
foreach y [$grid getGridY] {
  dict set present $y 1
}
set faults 0
set total 0
for {set y $kit_offset} {$y < [$die yMax]} {incr y $track_pitch} {
  set index [expr {($y - $kit_offset) / $track_pitch}]
  set free [expr {$index % $part_free_every == $part_free_every - 1}]
  if {$free == [dict exists $present $y]} {
    incr faults
  }
  incr total
}
check free_tracks [expr {$faults == 0 && [dict size $present] > 0}] \
  "[dict size $present] of $total $part_free_layer tracks for the partition, every ${part_free_every}rd left free, $faults faults"

# Return the nets that a net reaches through buffers and inverters, each
# with the number of inversions on the way. Repair buffers scan nets too.
proc through_buffers {net {inversions 0}} {
  set found [list $net $inversions]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[through_buffers [$output getNet] [expr {$inversions + [string match INV* $master]}]]
      }
    }
  }
  return $found
}

# scan chains from each scan_in to its scan_out
set scan_flops {}
set enable_faults 0
set enable_nets {}
foreach {net inversions} [through_buffers [[$block findBTerm scan_en] getNet]] {
  if {$inversions % 2 == 0} {
    dict set enable_nets $net 1
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
    if {![dict exists $enable_nets [[$inst findITerm SE] getNet]]} {
      incr enable_faults
    }
  }
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    check flop_without_scan 0 "[$inst getName] is [[$inst getMaster] getName]"
  }
}
check scan_enable [expr {$enable_faults == 0}] "$enable_faults scan flops with SE off scan_en"
set lengths {}
for {set chain 0} {$chain < $part_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set end [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || $end eq "NULL" || [$port getNet] eq "NULL"} {
    check chain_$chain 0 "scan ports missing or open"
    continue
  }
  set net [$port getNet]
  set length 0
  set fault ""
  while {1} {
    set next {}
    set reached {}
    foreach {branch inversions} [through_buffers $net] {
      lappend reached $branch
      foreach iterm [$branch getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend next [$iterm getInst]
        }
      }
    }
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      set fault "net [$net getName] feeds [llength $next] scan inputs"
      break
    }
    set inst [lindex $next 0]
    set name [$inst getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      set fault "$name is visited twice or is no scan flop"
      break
    }
    dict set scan_flops $name 1
    incr length
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set fault "$name has an open QN"
      break
    }
  }
  if {$fault eq "" && [$end getNet] ni $reached} {
    set fault "chain ends on [$net getName], not on scan_out\[$chain\]"
  }
  check chain_$chain [expr {$fault eq "" && $length > 0}] "$length flops $fault"
  lappend lengths $length
}
set missing [llength [lmap {name seen} $scan_flops { if {$seen} continue; set name }]]
check chains_complete [expr {$missing == 0 && [dict size $scan_flops] > 0}] \
  "[dict size $scan_flops] scan flops, $missing on no chain"
if {[llength $lengths] == $part_chains} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  check chains_balanced [expr {$spread <= 1}] "lengths $lengths"
}

# verdict
if {$failures > 0} {
  puts "check: FAIL $failures findings in $database"
  exit 1
}
puts "check: PASS $database"
