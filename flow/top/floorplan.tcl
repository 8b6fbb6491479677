# Top level floorplan

source flow/top/setup.tcl

# netlist
read_verilog $::env(TOP_NETLIST)
link_design $top_top
read_sdc $::env(TOP_SDC)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Return microns as database units, and back.
proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}
proc um {units} {
  return [format %.3f [expr {$units / double($::dbu)}]]
}

# Round a value up to the next point of a grid.
proc grid_up {value pitch offset} {
  return [expr {$offset + int(ceil(double($value - $offset) / $pitch)) * $pitch}]
}

# find the partitions by master and name
set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $top_part_master && [string match $top_part_pattern [$inst getName]]} {
    dict set parts [string range [$inst getName] 6 end] $inst
  }
}
if {[dict size $parts] != 2 * $top_pairs} {
  stage_fail "expected [expr {2 * $top_pairs}] $top_part_master instances, found [dict size $parts]"
}
set part_master [[dict get $parts 0] getMaster]
set part_width [$part_master getWidth]
set part_height [$part_master getHeight]
set step [dbu $top_grid_step]
if {$part_width % $step != 0} {
  stage_fail "partition width [um $part_width] um is off the $top_grid_step um grid"
}
if {$part_width <= $part_height} {
  stage_fail "partition outline [um $part_width] x [um $part_height] um has its long side off the spine"
}

# Read the M6 track pattern from the kit, which the partition uses too.
set m6_offset ""
set tracks_file [open $kit_dir/openRoad/make_tracks.tcl]
foreach line [split [read $tracks_file] "\n"] {
  regexp {^\s*make_tracks\s+M6\s.*-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)} $line -> m6_offset m6_pitch
}
close $tracks_file
if {$m6_offset eq ""} {
  stage_fail "no M6 tracks in the kit's track file"
}
set m6_offset [dbu $m6_offset]
set m6_pitch [dbu $m6_pitch]

# The free M6 tracks over a partition must fall on the top's own tracks in
# both rows. A north partition (R0) therefore starts on a whole track pitch,
# and a south one (MX), whose tracks are mirrored, at twice the offset less
# its height.
set south_offset [expr {(2 * $m6_offset - $part_height) % $m6_pitch}]
set south_y [grid_up 0 $m6_pitch $south_offset]
set strip_low [expr {$south_y + $part_height}]
set north_y [grid_up [expr {$strip_low + [dbu $top_strip_height]}] $m6_pitch 0]
set row_height [dbu $kit_row_height]
set die_height [grid_up [expr {$north_y + $part_height}] $row_height 0]

# Pairs run west to east, one channel apart, and the east column starts one
# channel after the last pair. The die width stays on the grid step.
set channel [dbu $top_channel]
if {$channel % $step != 0} {
  stage_fail "channel $top_channel um is off the $top_grid_step um grid"
}
set pair_pitch [expr {$part_width + $channel}]
set column_x [expr {$top_pairs * $pair_pitch}]
set die_width [grid_up [expr {$column_x + [dbu $top_column_width]}] $step 0]
puts "flow: partition [um $part_width] x [um $part_height] um, pair pitch [um $pair_pitch] um"
puts "flow: south row at y [um $south_y], strip [um $strip_low] to [um $north_y], north row at y [um $north_y]"
puts "flow: die [um $die_width] x [um $die_height] um, east column from x [um $column_x]"

# outline, rows and tracks, with the die a whole number of rows tall
initialize_floorplan -die_area "0 0 [um $die_width] [um $die_height]" \
  -core_area "0 0 [um $die_width] [um $die_height]" -site $kit_site
source $kit_dir/openRoad/make_tracks.tcl

# Place pair j with its north partition upright and its south partition
# mirrored, so that both face the spine with their pins.
set placement_report [open $top_reports/partitions.rpt w]
for {set pair 0} {$pair < $top_pairs} {incr pair} {
  set x [expr {$pair * $pair_pitch}]
  foreach {index y orientation} [list [expr {2 * $pair}] $north_y R0 [expr {2 * $pair + 1}] $south_y MX] {
    set inst [dict get $parts $index]
    place_macro -macro_name [$inst getName] -location "[um $x] [um $y]" -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] != $x || [$box yMin] != $y} {
      stage_fail "[$inst getName] landed at [um [$box xMin]] [um [$box yMin]]"
    }
    puts $placement_report "[$inst getName] [um $x] [um $y] $orientation"
    puts "flow: [$inst getName] at [um $x] [um $y] $orientation"
  }
}
close $placement_report

# Return the one instance of a master.
proc single_instance {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    stage_fail "expected one $master_name, found [llength $found]"
  }
  return [lindex $found 0]
}

# Stand the hub memories against the east edge, the norm and scale memories
# above the strip and the mask memory below it, with their pins facing west
# toward the hub. Each sits on an M4 track pitch so that its pins are on track.
set m4_pitch [dbu 0.048]
set site_width [dbu 0.054]
set norm [single_instance $top_norm_master]
set scale [single_instance $top_scale_master]
set mask [single_instance $top_mask_master]
set gap [dbu $top_memory_gap]
set strip_gap [dbu $top_memory_strip_gap]
set norm_y [grid_up [expr {$north_y + $strip_gap}] $m4_pitch 0]
set scale_y [grid_up [expr {$norm_y + [[$norm getMaster] getHeight] + $gap}] $m4_pitch 0]
set mask_y [expr {($strip_low - $strip_gap - [[$mask getMaster] getHeight]) / $m4_pitch * $m4_pitch}]
foreach {inst y} [list $norm $norm_y $scale $scale_y $mask $mask_y] {
  set x [expr {($die_width - [[$inst getMaster] getWidth]) / $site_width * $site_width}]
  place_macro -macro_name [$inst getName] -location "[um $x] [um $y]" -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts "flow: memory [$inst getName] at [um $x] [um $y] R0"
}

# Return the ports that a list of name patterns matches, in bit order.
proc ports_of {groups} {
  set ordered {}
  foreach group $groups {
    set members {}
    foreach pattern $group {
      foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name] && $name ni $ordered && $name ni $members} {
          lappend members $name
        }
      }
    }
    if {[llength $members] == 0} {
      stage_fail "pin group {$group} matches no port"
    }
    lappend ordered {*}[lsort -dictionary $members]
  }
  return $ordered
}

# Spread ports along the strip's span of one edge, alternating between the
# pin layers and snapped to each layer's tracks.
proc place_edge {names x low high} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set slot [expr {double($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [$tech findLayer [lindex $::top_pin_layers [expr {$index % [llength $::top_pin_layers]}]]]
    lassign [[$block findTrackGrid $layer] getGridY] first second
    set y [expr {$low + ($index + 0.5) * $slot}]
    set y [expr {$first + round(($y - $first) / ($second - $first)) * ($second - $first)}]
    set width [um [$layer getWidth]]
    set center_x [expr {$x == 0 ? $::top_pin_length / 2 : [um $x] - $::top_pin_length / 2}]
    place_pin -pin_name $name -layer [$layer getName] -location "$center_x [um $y]" \
      -pin_size "$::top_pin_length $width"
    incr index
  }
  return $slot
}

# Put the ingress ports on the west edge and the egress ports on the east
# edge, both within the spine strip.
set west_ports [ports_of $top_west_groups]
set east_ports [ports_of $top_east_groups]
set placed [concat $west_ports $east_ports]
if {[llength $placed] != [llength [$block getBTerms]]} {
  stage_fail "pin groups cover [llength $placed] of [llength [$block getBTerms]] ports"
}
set pin_low [expr {$strip_low + [dbu 1.0]}]
set pin_high [expr {$north_y - [dbu 1.0]}]
set west_slot [place_edge $west_ports 0 $pin_low $pin_high]
set east_slot [place_edge $east_ports $die_width $pin_low $pin_high]
puts [format "flow: %d pins west and %d east, %.3f and %.3f um apart" \
  [llength $west_ports] [llength $east_ports] [um $west_slot] [um $east_slot]]

# Cut the rows around the macros and place taps and end caps. Rows in the
# channels are too short to hold a tap, so they are dropped.
tapcell -distance $top_tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x $top_macro_halo_x -halo_width_y $top_macro_halo_y -row_min_width $top_row_min_width

# report
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}
set floorplan_report [open $top_reports/floorplan.rpt w]
puts $floorplan_report "width_um [um $die_width]"
puts $floorplan_report "height_um [um $die_height]"
puts $floorplan_report "strip_low_um [um $strip_low]"
puts $floorplan_report "strip_high_um [um $north_y]"
puts $floorplan_report "column_x_um [um $column_x]"
puts $floorplan_report [format "cell_area_um2 %.3f" $cell_area]
puts $floorplan_report [format "row_area_um2 %.3f" $row_area]
puts $floorplan_report [format "utilization %.4f" [expr {$cell_area / $row_area}]]
puts $floorplan_report "pins [llength $placed]"
close $floorplan_report
puts [format "flow: cells %.1f um2 in %.1f um2 of rows, utilization %.3f" $cell_area $row_area [expr {$cell_area / $row_area}]]

save_stage 2_1_floorplan
