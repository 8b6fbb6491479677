# Partition detailed route, fill and checks

set part_corners {slow fast}
source flow/part/setup.tcl
source flow/part/stage_reports.tcl
load_stage 5_1_grt
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $part_min_layer-$part_max_layer -clock $part_clock_min_layer-$part_max_layer

# detailed route
set drc_report $part_reports/5_2_route_drc.rpt
file delete $drc_report
detailed_route -bottom_routing_layer $part_min_layer -top_routing_layer $part_max_layer \
  -output_drc $drc_report -verbose 1
if {![file exists $drc_report]} {
  stage_fail "the router wrote no violation report"
}
set violations [regexp -all -line {^\s*violation type} [exec cat $drc_report]]
puts "flow: router violations $violations"

# The kit's technology has no antenna rules, so the count must be zero.
set antennas [check_antennas -report_file $part_reports/5_2_route_antennas.rpt]
puts "flow: antenna violations $antennas"
if {$antennas != 0} {
  stage_fail "$antennas antenna violations after detailed route"
}

# Check that no signal shape on the free layer comes within a spacing of
# the tracks left to the top level, every third from the kit's first.
set layer [[ord::get_db_tech] findLayer $part_free_layer]
set options [kit_tracks $part_free_layer]
set first [expr {round([dict get $options -y_offset] * $dbu)}]
set pitch [expr {round([dict get $options -y_pitch] * $dbu)}]
set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
set itr [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set intrusions 0
set checked 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  odb::dbWireShapeItr_begin $itr $wire
  while {[odb::dbWireShapeItr_next $itr $shape]} {
    set boxes {}
    if {[$shape isVia]} {
      lassign [$shape getViaXY] via_x via_y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend boxes [list [expr {[$box yMin] + $via_y}] [expr {[$box yMax] + $via_y}]]
        }
      }
    } elseif {[$shape getTechLayer] eq $layer} {
      lappend boxes [list [$shape yMin] [$shape yMax]]
    }
    foreach box $boxes {
      lassign $box low high
      incr checked
      set index [expr {int(floor(double($low - $reach - $first) / $pitch))}]
      for {set track $index} {$first + $track * $pitch < $high + $reach} {incr track} {
        set center [expr {$first + $track * $pitch}]
        if {($track % $part_free_every) == $part_free_every - 1 && $low < $center + $reach && $high > $center - $reach} {
          incr intrusions
          if {$intrusions <= 10} {
            puts [format "flow: %s on %s at y %.3f near top track %.3f" [$net getName] $part_free_layer \
              [expr {$low / double($dbu)}] [expr {$center / double($dbu)}]]
          }
        }
      }
    }
  }
}
puts "flow: $checked $part_free_layer shapes checked, $intrusions near the top level's tracks"
if {$checked == 0} {
  stage_fail "no signal shape on $part_free_layer, so the track check read nothing"
}
if {$intrusions > 0} {
  stage_fail "$intrusions $part_free_layer shapes near the tracks left to the top level"
}

# fill
filler_placement $part_fill_cells
global_connect
check_placement -verbose

save_stage 5_2_route

# Extract after saving, because extraction drops the router's patches.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $part_dir/5_2_route.spef
read_spef $part_dir/5_2_route.spef

# Read the constraints again on the extracted wires, so that the port
# delays count from the register nearest the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
set_propagated_clock [all_clocks]
report_stage 5_2_route
set figures [open $part_reports/5_2_route_figures.rpt a]
puts $figures "router_violations $violations free_layer_intrusions $intrusions"
close $figures
