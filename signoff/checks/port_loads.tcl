# Partition output loads at the top

source flow/kit.tcl
set corner $::env(CHECKS_CORNER)
set out_dir $::env(CHECKS_DIR)
set name port-loads-$corner
puts "checks: $name on the routed top with extracted parasitics"

# Stop on anything that cannot be read or run.
proc give_up {message} {
  puts "checks: FAIL $::name: $message"
  exit 1
}
if {$corner ni {slow fast}} {
  give_up "unknown corner $corner"
}
if {$::env(CHECKS_TOP_STAGE) ne "6_final"} {
  give_up "the top is not routed ($::env(CHECKS_TOP_STAGE))"
}
foreach variable {CHECKS_TOP_NETLIST CHECKS_TOP_SPEF CHECKS_PART_SDC CHECKS_PART_VIEW} {
  set path $::env($variable)
  if {![file readable $path] || [file size $path] == 0} {
    give_up "cannot read $path"
  }
}

# The partition's load range: one set_load -min and one -max on all
# outputs, and no other form.
set handle [open $::env(CHECKS_PART_SDC)]
set bounds {}
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {![regexp {^set_load\M} $line]} {
    continue
  }
  if {![regexp {^set_load\s+-(min|max)\s+([0-9.]+)\s+\[all_outputs\]$} $line -> side value]
    || ![string is double -strict $value] || [dict exists $bounds $side]} {
    give_up "unparsed load '$line' in $::env(CHECKS_PART_SDC)"
  }
  dict set bounds $side $value
}
close $handle
if {![dict exists $bounds min] || ![dict exists $bounds max] || [dict get $bounds min] > [dict get $bounds max]} {
  give_up "$::env(CHECKS_PART_SDC) sets no load range on all outputs"
}
set least_allowed [dict get $bounds min]
set most_allowed [dict get $bounds max]

# the corner's cells, the memories, and the partition as its timing view
set libraries [concat [set kit_${corner}_libs] [kit_macro_libs scupper] [list $::env(CHECKS_PART_VIEW)]]
foreach library [lsort -unique $libraries] {
  read_liberty $library
}
read_verilog $::env(CHECKS_TOP_NETLIST)
if {[catch {link_design scupper} message]} {
  give_up "link failed: $message"
}
if {[catch {read_spef $::env(CHECKS_TOP_SPEF)} message]} {
  give_up "cannot read $::env(CHECKS_TOP_SPEF): $message"
}

# Return the least and most capacitance that a driver pin sees on its net,
# in fF, over rise and fall: the wire's and every load pin's, as the timer's
# net report gives them.
proc driven_load {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    return ""
  }
  sta::redirect_string_begin
  report_net -digits 4 [get_full_name $net]
  set report [sta::redirect_string_end]
  set range {([0-9.]+)(?:-([0-9.]+))?}
  set least ""
  set most ""
  set section ""
  set loads 0
  foreach line [split $report "\n"] {
    if {[regexp "^\\s*Wire capacitance:\\s*$range\\s*\$" $line -> low high]} {
      set least $low
      set most [expr {$high eq "" ? $low : $high}]
    } elseif {[regexp {^(Driver|Load) pins$} $line -> section]} {
    } elseif {$section eq "Load" && [regexp "^\\s*\\S+ input \\(\\S+\\) $range\\s*\$" $line -> low high]} {
      if {$least eq ""} {
        give_up "no wire capacitance ahead of the loads of [get_full_name $net]"
      }
      set least [expr {$least + $low}]
      set most [expr {$most + ($high eq "" ? $low : $high)}]
      incr loads
    } elseif {$section eq "Load" && [string trim $line] ne ""} {
      give_up "unparsed load line '$line' of [get_full_name $net]"
    }
  }
  if {$least eq "" || $loads == 0} {
    give_up "unparsed net report of [get_full_name $net]"
  }
  return [list $least $most]
}

set instances [get_cells -filter "ref_name == scupper_part"]
if {[llength $instances] == 0} {
  give_up "no partition instances in the top"
}
set rows {}
set failures {}
set unloaded 0
set measured 0
foreach instance $instances {
  set instance_name [get_full_name $instance]
  set loads {}
  foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    set others [expr {[llength $net] ? [get_pins -quiet -of_objects $net -filter "direction == input"] : {}}]
    if {[llength $others] == 0 && [llength [get_ports -quiet -of_objects $net]] == 0} {
      incr unloaded
      continue
    }
    set load [driven_load $pin]
    if {$load eq ""} {
      give_up "no net on [get_full_name $pin]"
    }
    lassign $load lightest heaviest
    lappend loads [list $lightest [get_full_name $pin]] [list $heaviest [get_full_name $pin]]
    incr measured
    if {$lightest < $least_allowed} {
      lappend failures [format "%s drives %.2f fF, below the partition's minimum of %.2f fF" [get_full_name $pin] \
        $lightest $least_allowed]
    }
    if {$heaviest > $most_allowed} {
      lappend failures [format "%s drives %.2f fF, above the partition's maximum of %.2f fF" [get_full_name $pin] \
        $heaviest $most_allowed]
    }
  }
  if {[llength $loads] == 0} {
    give_up "no loaded outputs on $instance_name"
  }
  set sorted [lsort -real -index 0 $loads]
  lassign [lindex $sorted 0] least least_pin
  lassign [lindex $sorted end] most most_pin
  lappend rows [format "%-8s %5d %7.2f %-32s %7.2f %s" $instance_name [expr {[llength $loads] / 2}] $least $least_pin \
    $most $most_pin]
}

set result [open $out_dir/$name.txt.partial w]
puts $result "Partition output loads at the top, [dict get {slow SS fast FF} $corner], routed top with extracted parasitics"
puts $result [format "Wire and pin capacitance that each output drives, in fF, against the partition's range of %.2f to %.2f fF." \
  $least_allowed $most_allowed]
puts $result "Outputs that drive nothing at the top: $unloaded."
puts $result ""
puts $result [format "%-8s %5s %7s %-32s %7s %s" partition pins least at most at]
foreach row $rows {
  puts $result $row
}
close $result
foreach row $rows {
  puts "checks: $name $row"
}
file rename -force $out_dir/$name.txt.partial $out_dir/$name.txt

foreach failure [lrange $failures 0 19] {
  puts "checks: FAIL $name: $failure"
}
if {[llength $failures] > 0} {
  puts "checks: FAIL $name: [llength $failures] partition outputs outside the load range"
  exit 1
}
puts "checks: PASS $name: $measured partition outputs within $least_allowed to $most_allowed fF"
