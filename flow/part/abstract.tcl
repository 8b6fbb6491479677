# Partition abstract

source flow/kit.tcl
source flow/part/settings.tcl
set part_dir $::env(PART_DIR)
read_db $part_dir/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Block every layer the partition uses over the whole outline.
set bloated $part_dir/scupper_part.bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated

# supply straps on the free layer, widened by the spacing rule
set layer [$tech findLayer $part_free_layer]
set spacing [$layer getSpacing]
set straps {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $layer && [$box getDX] > [$box getDY]} {
        lappend straps [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
      }
    }
  }
}

# Return the parts of a span that no strap covers.
proc uncovered {low high straps} {
  set parts [list [list $low $high]]
  foreach strap $straps {
    lassign $strap strap_low strap_high
    set kept {}
    foreach part $parts {
      lassign $part part_low part_high
      if {$strap_high <= $part_low || $strap_low >= $part_high} {
        lappend kept $part
        continue
      }
      if {$strap_low > $part_low} {
        lappend kept [list $part_low $strap_low]
      }
      if {$strap_high < $part_high} {
        lappend kept [list $strap_high $part_high]
      }
    }
    set parts $kept
  }
  return $parts
}

# Obstruct the partition's own tracks on the free layer, pair by pair, and
# leave every third track open for the top level's runs over the partition.
set grid [$block findTrackGrid $layer]
set tracks [lsort -integer [$grid getGridY]]
set half [expr {[$layer getWidth] / 2}]
set rects {}
foreach track $tracks {
  set low [expr {max([$die yMin], $track - $half)}]
  set high [expr {min([$die yMax], $track + $half)}]
  if {[llength $rects] > 0 && [lindex $rects end 1] >= $low - 2 * $half - $spacing} {
    lset rects end 1 $high
  } else {
    lappend rects [list $low $high]
  }
}
set lines {}
foreach rect $rects {
  foreach part [uncovered {*}$rect $straps] {
    lassign $part low high
    if {$high - $low >= [$layer getWidth]} {
      lappend lines [format "     RECT  %.3f %.3f %.3f %.3f ;" \
        [expr {[$die xMin] / double($dbu)}] [expr {$low / double($dbu)}] \
        [expr {[$die xMax] / double($dbu)}] [expr {$high / double($dbu)}]]
    }
  }
}

# Rewrite the free layer's obstruction and allow both orientations.
set input [open $bloated]
set text [read $input]
close $input
set pattern "(\n    LAYER $part_free_layer ;\n)\[^\n\]*RECT\[^\n\]*\n"
if {![regsub $pattern $text "\\1[join $lines \n]\n" text]} {
  puts "flow: FAIL no $part_free_layer obstruction in $bloated"
  exit 1
}
if {![regsub "(\n  CLASS BLOCK ;\n)" $text "\\1  SYMMETRY X Y ;\n" text]} {
  puts "flow: FAIL no CLASS line in $bloated"
  exit 1
}
set output [open $part_dir/scupper_part.lef w]
puts -nonewline $output $text
close $output
file delete $bloated
puts "flow: abstract with [llength $lines] $part_free_layer obstructions over [llength $tracks] partition tracks"
