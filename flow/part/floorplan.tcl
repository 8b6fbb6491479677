# Partition floorplan

source flow/part/setup.tcl

# netlist
read_verilog $::env(PART_NETLIST)
link_design $part_top
read_sdc $::env(PART_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# find the macros by master
set banks {}
set scales {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $part_bank_master} {
    lappend banks $inst
  } elseif {$master eq $part_scale_master} {
    lappend scales $inst
  }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
if {[llength $banks] != 2 || [llength $scales] != 1} {
  stage_fail "expected two $part_bank_master and one $part_scale_master, found [llength $banks] and [llength $scales]"
}

# sum cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the width so that the cells fill the starting utilization of the
# area left by the macros, rounded up to the width step.
set free_area [expr {$cell_area / $part_utilization}]
set steps [expr {int(ceil(($free_area + $macro_area) / $part_height / $part_width_step))}]
set derived_width [expr {$steps * $part_width_step}]
set height $part_height
if {$part_frozen_width > 0} {
  set width $part_frozen_width
} else {
  # A trial outline, before the netlist is frozen, takes the derived width.
  set width $derived_width
  puts [format "flow: note: no frozen outline, trial width %.3f um from the netlist" $width]
}
if {abs($derived_width - $width) > 0.001} {
  puts [format "flow: note: the netlist's area gives a width of %.3f um, the frozen outline is %.3f um" \
    $derived_width $width]
}
puts [format "flow: cells %.1f um2, macros %.1f um2, outline %.3f x %.3f um, utilization %.3f" \
  $cell_area $macro_area $width $height [expr {$cell_area / ($width * $height - $macro_area)}]]
if {$width <= $height} {
  stage_fail [format "outline %.3f x %.3f um has its long side off the spine edge" $width $height]
}

# Start the rows one row above the spine edge. A ground rail on the die edge
# gets no vias up to the straps among the dense pins, and the cells of the
# first row then dropped 8% on ground.
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 $kit_row_height $width $height" \
  -site $kit_site

# Make the kit's tracks, then rebuild M6 on two of every three tracks.
# The third track is left free for the top level's runs over the partition.
set tracks_file [open $kit_dir/openRoad/make_tracks.tcl]
foreach line [split [read $tracks_file] "\n"] {
  if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && $layer ne $part_free_layer} {
    eval $line
  }
}
close $tracks_file
set free_options [kit_tracks $part_free_layer]
set free_pitch [dict get $free_options -y_pitch]
for {set track 0} {$track < $part_free_every - 1} {incr track} {
  make_tracks $part_free_layer -x_offset [dict get $free_options -x_offset] -x_pitch [dict get $free_options -x_pitch] \
    -y_offset [expr {[dict get $free_options -y_offset] + $track * $free_pitch}] \
    -y_pitch [expr {$part_free_every * $free_pitch}]
}

# Place bank 0 on the west flank with its pins east, bank 1 on the east flank
# with its pins west, and the scale memory between them. All stand against
# the far edge, leaving the band along the spine edge for pin escape.
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set scale_width [expr {[[[lindex $scales 0] getMaster] getWidth] / double($dbu)}]
set scale_height [expr {[[[lindex $scales 0] getMaster] getHeight] / double($dbu)}]
if {$height - $bank_height < $part_pin_band} {
  stage_fail "banks leave [expr {$height - $bank_height}] um along the spine edge"
}
place_macro -macro_name [[lindex $banks 0] getName] \
  -location "0 [expr {$height - $bank_height}]" -orientation MY -exact
place_macro -macro_name [[lindex $banks 1] getName] \
  -location "[expr {$width - $bank_width}] [expr {$height - $bank_height}]" -orientation R0 -exact
set scale_x [expr {round(($width - $scale_width) / 2.0 / 0.054) * 0.054}]
place_macro -macro_name [[lindex $scales 0] getName] \
  -location "$scale_x [expr {$height - $scale_height}]" -orientation R0 -exact
foreach inst [concat $banks $scales] {
  $inst setPlacementStatus FIRM
  puts "flow: macro [$inst getName] at [$inst getLocation] [$inst getOrient]"
}

# Place every port on the spine edge, grouped by interface in bit order,
# alternating between the pin layers on their own tracks.
set ordered {}
foreach group $part_pin_groups {
  set members {}
  foreach pattern $group {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $ordered $name] < 0 && [lsearch -exact $members $name] < 0} {
        lappend members $name
      }
    }
  }
  if {[llength $members] == 0} {
    stage_fail "pin group {$group} matches no port"
  }
  lappend ordered {*}[lsort -dictionary $members]
}
if {[llength $ordered] != [llength [$block getBTerms]]} {
  stage_fail "pin groups cover [llength $ordered] of [llength [$block getBTerms]] ports"
}
set span [expr {$width - 2 * $part_pin_margin}]
set slot [expr {$span / [llength $ordered]}]
set index 0
foreach name $ordered {
  set layer [lindex $part_pin_layers [expr {$index % [llength $part_pin_layers]}]]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [$grid getGridX] first second
  set x [expr {$part_pin_margin + ($index + 0.5) * $slot}]
  set x [expr {($first + round(($x * $dbu - $first) / ($second - $first)) * ($second - $first)) / double($dbu)}]
  set pin_width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  place_pin -pin_name $name -layer $layer -location "$x [expr {$part_pin_length / 2}]" \
    -pin_size "$pin_width $part_pin_length"
  incr index
}
puts [format "flow: %d pins on the spine edge, %.3f um apart" [llength $ordered] $slot]

# Cut the rows around the macros and place taps and end caps.
tapcell -distance $part_tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x $part_macro_halo -halo_width_y $part_macro_halo

# report
set floorplan_report [open $part_reports/floorplan.rpt w]
puts $floorplan_report [format "width_um %.3f" $width]
puts $floorplan_report [format "height_um %.3f" $height]
puts $floorplan_report [format "cell_area_um2 %.3f" $cell_area]
puts $floorplan_report [format "macro_area_um2 %.3f" $macro_area]
puts $floorplan_report [format "utilization %.4f" [expr {$cell_area / ($width * $height - $macro_area)}]]
puts $floorplan_report "pins [llength $ordered]"
close $floorplan_report

save_stage 2_1_floorplan
