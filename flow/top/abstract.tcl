# Top level abstract

source flow/kit.tcl
source flow/top/settings.tcl
set top_dir $::env(TOP_DIR)
set view_dir $::env(TOP_VIEW_DIR)
file mkdir $view_dir
read_db $top_dir/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Block every layer the top uses over the whole outline.
set bloated $view_dir/scupper.bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated

# Return the edge that a port's shapes touch.
proc port_edge {bterm} {
  set edges {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] == [$::die xMin]} {
        lappend edges west
      } elseif {[$box xMax] == [$::die xMax]} {
        lappend edges east
      } else {
        lappend edges inside
      }
    }
  }
  return [lsort -unique $edges]
}

# Check every signal port against the edge of its pin group.
set counts [dict create west 0 east 0]
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected inside
  foreach side {west east} {
    foreach pattern [join [set top_${side}_groups]] {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  if {[port_edge $bterm] ne $expected || $expected eq "inside"} {
    lappend misplaced "$name ([port_edge $bterm])"
  } else {
    dict incr counts $expected
  }
}
if {[llength $misplaced] > 0} {
  puts "flow: FAIL [llength $misplaced] ports off their edge: [lrange $misplaced 0 9]"
  exit 1
}

# Collect the supply straps on M9, where the bumps land.
set bump_layer [$tech findLayer M9]
proc strap_rects {net} {
  set rects {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $::bump_layer} {
        lappend rects [format "        RECT  %.3f %.3f %.3f %.3f ;" \
          [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
          [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
      }
    }
  }
  return $rects
}

# Replace the supplies' edge stubs with their M9 straps, so that chip
# integration lands the bumps on the straps and nowhere else.
set input [open $bloated]
set text [read $input]
close $input
set straps [dict create]
foreach name {VDD VSS} {
  set rects [strap_rects [$block findNet $name]]
  if {[llength $rects] == 0} {
    puts "flow: FAIL no M9 straps on $name"
    exit 1
  }
  dict set straps $name [llength $rects]
  set start [string first "\n  PIN $name\n" $text]
  set port [string first "\n    PORT\n" $text $start]
  set end [string first "\n    END\n  END $name\n" $text $port]
  if {$start < 0 || $port < 0 || $end < 0} {
    puts "flow: FAIL no $name pin in $bloated"
    exit 1
  }
  set shapes "      LAYER M9 ;\n[join $rects \n]"
  set text [string replace $text [expr {$port + 10}] [expr {$end - 1}] $shapes]
}
file delete $bloated

# Count the pins against the ports, then write the abstract.
set written [regexp -all -line {^  PIN } $text]
if {$written != [llength [$block getBTerms]]} {
  puts "flow: FAIL abstract has $written pins for [llength [$block getBTerms]] ports"
  exit 1
}
set output [open $view_dir/scupper.lef w]
puts -nonewline $output $text
close $output
puts [format "flow: abstract with %d pins west, %d east, and %d VDD and %d VSS straps on M9" \
  [dict get $counts west] [dict get $counts east] [dict get $straps VDD] [dict get $straps VSS]]
