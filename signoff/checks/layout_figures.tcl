# Layout figures of one level

source flow/kit.tcl
set def_file $::env(CHECKS_DEF)
set figures_file $::env(CHECKS_FIGURES)

# views
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs [kit_macro_lefs scupper] [kit_macro_lefs scupper_part]] {
  read_lef $lef
}
if {[info exists ::env(CHECKS_BLOCK_LEF)]} {
  read_lef $::env(CHECKS_BLOCK_LEF)
}

# layout
if {![file readable $def_file]} {
  puts "checks: FAIL cannot read $def_file"
  exit 1
}
puts "checks: reading $def_file"
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# Count cells by threshold flavor, leaving out fill, taps and decaps.
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set box [$inst getBBox]
    lappend blocks [list [$inst getName] [$master getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

# write the figures
set out [open $figures_file w]
puts $out "def $def_file"
puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
puts $out "cells $cells"
puts $out "slvt $slvt"
puts $out [format "cell_area %.3f" $cell_area]
puts $out [format "macro_area %.3f" $macro_area]
foreach entry $blocks {
  puts $out "macro $entry"
}
close $out
puts "checks: $cells cells, $slvt SLVT, [llength $blocks] macros in $def_file"
