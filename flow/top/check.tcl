# Top level floorplan and scan check

source flow/kit.tcl
source flow/top/settings.tcl
set top_dir $::env(TOP_DIR)
# The clock tree stage restitches the scan chains, so the check reads the
# final layout.
set database $top_dir/6_final.odb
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

# views
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
foreach lef [kit_macro_lefs scupper] {
  read_lef $lef
}
read_lef $::env(TOP_PART_LEF)
read_db $database
puts "check: reading $database"
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# outline
set step [expr {round($top_grid_step * $dbu)}]
set row_height [expr {round($kit_row_height * $dbu)}]
check outline_width_step [expr {[$die dx] % $step == 0}] "width [um [$die dx]] um on a $top_grid_step um step"
check outline_whole_rows [expr {[$die dy] % $row_height == 0}] "height [um [$die dy]] um in rows of $kit_row_height um"

# partitions by master and name
set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $top_part_master} {
    if {[regexp {^u_part([0-7])$} [$inst getName] -> index]} {
      dict set parts $index $inst
    } else {
      check partition_name 0 "[$inst getName] does not match $top_part_pattern"
    }
  }
}
check partition_count [expr {[dict size $parts] == 2 * $top_pairs}] "[dict size $parts] of [expr {2 * $top_pairs}] partitions"

# M6 track pattern of the top
set m6 [$tech findLayer M6]
lassign [[$block findTrackGrid $m6] getGridY] m6_first m6_second
set m6_pitch [expr {$m6_second - $m6_first}]
set m6_offset [expr {$m6_first % $m6_pitch}]

# Each pair stands in one column, north upright and south mirrored, with
# the spine-facing edge holding the pins, on the grid step and the M6 tracks.
set north_y ""
set south_top ""
if {[dict size $parts] == 2 * $top_pairs} {
  set previous_north ""
  set previous_south ""
  for {set pair 0} {$pair < $top_pairs} {incr pair} {
    set north [dict get $parts [expr {2 * $pair}]]
    set south [dict get $parts [expr {2 * $pair + 1}]]
    set north_box [$north getBBox]
    set south_box [$south getBBox]
    check pair_${pair}_orientation [expr {[$north getOrient] eq "R0" && [$south getOrient] eq "MX"}] \
      "[$north getName] [$north getOrient], [$south getName] [$south getOrient]"
    check pair_${pair}_column [expr {[$north_box xMin] == [$south_box xMin]}] \
      "x [um [$north_box xMin]] and [um [$south_box xMin]]"
    check pair_${pair}_grid [expr {[$north_box xMin] % $step == 0}] "x [um [$north_box xMin]] on the $top_grid_step um step"
    check pair_${pair}_fixed [expr {[$north getPlacementStatus] in {FIRM LOCKED} && [$south getPlacementStatus] in {FIRM LOCKED}}] \
      "[$north getPlacementStatus] and [$south getPlacementStatus]"
    check pair_${pair}_rows [expr {[$south_box yMax] <= [$north_box yMin]}] "south row below the north row"
    if {$pair == 0} {
      set north_y [$north_box yMin]
      set south_top [$south_box yMax]
    } else {
      check pair_${pair}_level [expr {[$north_box yMin] == $north_y && [$south_box yMax] == $south_top}] \
        "north at y [um [$north_box yMin]], south top at y [um [$south_box yMax]]"
    }
    foreach {previous box name} [list $previous_north $north_box north $previous_south $south_box south] {
      if {$previous ne ""} {
        set channel [expr {[$box xMin] - $previous}]
        check pair_${pair}_${name}_channel [expr {$channel > 0 && $channel <= round(10.0 * $dbu)}] \
          "[um $channel] um to the western neighbour, at most 10 um"
      }
    }
    set previous_north [$north_box xMax]
    set previous_south [$south_box xMax]

    # the free M6 tracks of the abstract land on the top's tracks
    set height [$north_box dy]
    set north_phase [expr {[$north_box yMin] % $m6_pitch}]
    set south_phase [expr {([$south_box yMin] + $height - 2 * $m6_offset) % $m6_pitch}]
    check pair_${pair}_m6_tracks [expr {$north_phase == 0 && $south_phase == 0}] \
      "track phase [um $north_phase] north and [um $south_phase] south"

    # signal pins on the spine-facing edge
    foreach inst [list $north $south] edge [list [$north_box yMin] [$south_box yMax]] {
      set off 0
      set count 0
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        set box [$iterm getBBox]
        if {[$box yMin] != $edge && [$box yMax] != $edge} {
          incr off
        }
        incr count
      }
      check [$inst getName]_pins_face_spine [expr {$off == 0 && $count > 0}] "$count pins, $off off the spine edge"
    }
  }
}
if {$north_y ne ""} {
  check strip_height [expr {$north_y - $south_top >= round($top_strip_height * $dbu)}] \
    "strip from y [um $south_top] to [um $north_y], at least $top_strip_height um"
}

# hub memories against the east edge, pins toward the hub
set column_x 0
foreach inst [dict values $parts] {
  set column_x [expr {max($column_x, [[$inst getBBox] xMax])}]
}
foreach {master side} [list $top_norm_master north $top_scale_master north $top_mask_master south] {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  check memory_$master [expr {[llength $found] == 1}] "[llength $found] instances"
  if {[llength $found] != 1 || $north_y eq ""} {
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  set east_gap [expr {[$die xMax] - [$box xMax]}]
  check memory_${master}_east_edge [expr {$east_gap >= 0 && $east_gap < round(0.054 * $dbu)}] "[um $east_gap] um from the east edge"
  check memory_${master}_pins_west [expr {[$inst getOrient] in {R0 MX}}] "[$inst getOrient]"
  if {$side eq "north"} {
    check memory_${master}_above_strip [expr {[$box yMin] >= $north_y && [$box xMin] > $column_x}] "at y [um [$box yMin]]"
  } else {
    check memory_${master}_below_strip [expr {[$box yMax] <= $south_top && [$box xMin] > $column_x}] "top at y [um [$box yMax]]"
  }
  check memory_${master}_fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "[$inst getPlacementStatus]"
}

# ports on the west and east edges within the strip
proc side_ports {groups} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach group $groups {
      foreach pattern $group {
        if {[string match $pattern [$bterm getName]]} {
          lappend names [$bterm getName]
        }
      }
    }
  }
  return [lsort -unique $names]
}
set west [side_ports $top_west_groups]
set east [side_ports $top_east_groups]
set faults {}
set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge ""
  if {$name in $west} {
    set edge [$die xMin]
  } elseif {$name in $east} {
    set edge [$die xMax]
  } else {
    lappend faults "$name in no group"
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      incr placed
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] != $edge && [$box xMax] != $edge} {
        lappend faults "$name off its edge"
      }
      if {$north_y ne "" && ([$box yMin] < $south_top || [$box yMax] > $north_y)} {
        lappend faults "$name outside the strip"
      }
      if {$layer ni $top_pin_layers} {
        lappend faults "$name on $layer"
      }
    }
  }
}
check ports [expr {[llength $faults] == 0 && $placed > 0}] \
  "[llength $west] west and [llength $east] east, [llength $faults] faults [lrange $faults 0 3]"

# routing layers against the sign-off limits
set limit ""
set supply_limit ""
set limits_file signoff/scupper.limits.toml
if {[file exists $limits_file]} {
  set limits [open $limits_file]
  set text [read $limits]
  close $limits
  regexp -line {^top_layer\s*=\s*"(\S+)"} $text -> limit
  regexp -line {^top_supply_layer\s*=\s*"(\S+)"} $text -> supply_limit
}
check routing_top_layer [expr {$limit ne "" && $top_max_layer eq $limit}] "flow routes to $top_max_layer, limit '$limit'"
set high 0
set top_supply ""
if {$supply_limit ne ""} {
  set top_supply [[$tech findLayer $supply_limit] getRoutingLevel]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_supply} {
          incr high
        }
      }
    }
  }
}
check routing_supply_layer [expr {$supply_limit ne "" && $high == 0}] "$high supply shapes above '$supply_limit'"

# Every cell lies within the tap distance of a tap in its own row.
set taps {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$master getName] eq $kit_tap_cell} {
    dict lappend taps [$box yMin] $centre
  } elseif {[$master getType] ne "CORE_SPACER"} {
    lappend cells [list [$box yMin] $centre [$inst getName]]
  }
}
set limit_distance [expr {round(30.0 * $dbu)}]
set far {}
foreach cell $cells {
  lassign $cell y x name
  set nearest ""
  if {[dict exists $taps $y]} {
    foreach tap [dict get $taps $y] {
      set distance [expr {abs($tap - $x)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
  }
  if {$nearest eq "" || $nearest > $limit_distance} {
    lappend far $name
  }
}
check taps [expr {[llength $far] == 0 && [llength $cells] > 0}] \
  "[llength $cells] cells, [llength $far] beyond 30 um of a tap [lrange $far 0 2]"

# egress station in the east column
set outside 0
set egress 0
foreach inst [$block getInsts] {
  if {[string match $top_egress_pattern [$inst getName]]} {
    incr egress
    if {[[$inst getBBox] xMin] < $column_x} {
      incr outside
    }
  }
}
check egress_column [expr {$egress > 0 && $outside == 0}] "$egress egress cells, $outside west of x [um $column_x]"

# Return the nets that a net reaches through buffers and inverters.
proc through_buffers {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[through_buffers [$output getNet]]
      }
    }
  }
  return $found
}

# scan flops and enables
set scan_flops {}
set other_registers {}
set enable_nets [through_buffers [[$block findBTerm scan_en] getNet]]
set enable_faults 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
    if {[[$inst findITerm SE] getNet] ni $enable_nets} {
      incr enable_faults
    }
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
    lappend other_registers [$inst getName]
  }
}
check scan_enable [expr {$enable_faults == 0}] "$enable_faults scan flops with SE off scan_en"
check scan_exceptions [expr {[llength $other_registers] == 2 && [llength [lsearch -all -inline $other_registers u_reset.u_sync.*]] == 2}] \
  "registers without scan: $other_registers"

# Each chain enters u_part0 from scan_in, passes the partitions in order,
# and threads its spine segment from u_part7 to scan_out.
set lengths {}
for {set chain 0} {$chain < $top_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set end [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || $end eq "NULL" || [$port getNet] eq "NULL" || [dict size $parts] != 8} {
    check chain_$chain 0 "scan ports or partitions missing"
    continue
  }
  set fault ""
  set first_in [[dict get $parts 0] findITerm "scan_in\[$chain\]"]
  if {[$first_in getNet] ni [through_buffers [$port getNet]]} {
    set fault "scan_in\[$chain\] does not feed u_part0"
  }
  for {set index 0} {$index < 7 && $fault eq ""} {incr index} {
    set out_net [[[dict get $parts $index] findITerm "scan_out\[$chain\]"] getNet]
    set in_iterm [[dict get $parts [expr {$index + 1}]] findITerm "scan_in\[$chain\]"]
    if {$out_net eq "NULL" || [$in_iterm getNet] ni [through_buffers $out_net]} {
      set fault "broken between u_part$index and u_part[expr {$index + 1}]"
    }
  }
  set net [[[dict get $parts 7] findITerm "scan_out\[$chain\]"] getNet]
  if {$fault eq "" && $net eq "NULL"} {
    set fault "u_part7 has an open scan_out\[$chain\]"
  }
  set length 0
  while {$fault eq ""} {
    set reached [through_buffers $net]
    if {[$end getNet] in $reached} {
      break
    }
    set next {}
    foreach branch $reached {
      foreach iterm [$branch getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend next [$iterm getInst]
        }
      }
    }
    if {[llength $next] != 1} {
      set fault "net [$net getName] feeds [llength $next] scan inputs"
      break
    }
    set inst [lindex $next 0]
    if {![dict exists $scan_flops [$inst getName]] || [dict get $scan_flops [$inst getName]]} {
      set fault "[$inst getName] is visited twice or is no scan flop"
      break
    }
    dict set scan_flops [$inst getName] 1
    incr length
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set fault "[$inst getName] has an open QN"
    }
  }
  check chain_$chain [expr {$fault eq "" && $length > 0}] "u_part0 to u_part7, then $length spine flops $fault"
  lappend lengths $length
}
set missing [llength [lmap {name seen} $scan_flops { if {$seen} continue; set name }]]
check chains_complete [expr {$missing == 0 && [dict size $scan_flops] > 0}] \
  "[dict size $scan_flops] spine scan flops, $missing on no chain"
if {[llength $lengths] == $top_chains} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  check chains_balanced [expr {$spread <= 1}] "spine segments $lengths"
}

# verdict
if {$failures > 0} {
  puts "check: FAIL $failures findings in $database"
  exit 1
}
puts "check: PASS $database"
