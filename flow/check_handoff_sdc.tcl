# Hand-off constraints against the flow's

source flow/kit.tcl
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set flow_sdc $::env(HANDOFF_FLOW_SDC)
set standalone_sdc $::env(HANDOFF_SDC)
set name "$level $mode $corner"
set tolerance 0.1

puts "check: $name, $standalone_sdc against $flow_sdc"

# Stop on anything that cannot be read or timed.
proc give_up {message} {
  puts "check: FAIL $::name: $message"
  exit 1
}

# inputs of the level and corner
if {![info exists kit_${corner}_libs]} {
  give_up "no libraries for the $corner corner"
}
set netlist $handoff_dir/$level/$level.v
set parasitics $handoff_dir/$level/$level.spef
set libraries [concat [set kit_${corner}_libs] [kit_macro_libs $level]]
if {$level eq "scupper"} {
  lappend libraries $handoff_dir/scupper_part/scupper_part_$corner.lib
}
foreach input [concat [list $flow_sdc $standalone_sdc $netlist $parasitics] $libraries] {
  if {![file readable $input]} {
    give_up "cannot read $input"
  }
}

# libraries, netlist and parasitics
foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
if {[catch {link_design $level} message]} {
  give_up "link failed: $message"
}
read_spef $parasitics
puts "check: read $netlist and $parasitics"

# One mode for each set of constraints, on the same libraries and wires.
# The first set_mode renames the timer's default mode, and the second adds
# a mode.
set library_names [lmap library [get_libs *] { get_name $library }]
foreach constraints {handoff flow} {
  set_mode $constraints
}
foreach constraints {handoff flow} {
  define_scene $constraints -mode $constraints -liberty $library_names
}

# Return the word read once the constraints are in.
proc read_and_return {file} {
  read_sdc $file
  return read
}

# Read constraints into their own mode and fail on any message. This timer
# lacks the command behind set_scene, so the scene is set directly.
proc read_mode {constraints file} {
  set_mode $constraints
  sta::set_cmd_scene [sta::find_scene $constraints]
  set result [with_output_to_variable messages [list read_and_return $file]]
  set lines [lsearch -all -inline -not -exact [split $messages "\n"] ""]
  foreach line $lines {
    puts "check: $constraints: $line"
  }
  if {$result ne "read"} {
    give_up "cannot read $file: $result"
  }
  if {[llength $lines]} {
    give_up "$file gave [llength $lines] messages"
  }
  set_propagated_clock [all_clocks]
  puts "check: read $file as the $constraints mode"
}

# The standalone constraints are read first. Once the helper has given a
# port a reference pin, it refuses any later input delay on that port, in
# whichever mode.
read_mode handoff $standalone_sdc
set ::clock_tree_built 1
read_mode flow $flow_sdc

# Return a slack in ps, or none where nothing is timed.
proc slack_value {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  return $value
}

# worst setup and hold slack of each mode
foreach side {max min} {
  foreach constraints {flow handoff} {
    set worst($constraints,$side) [slack_value [worst_slack -$side -scene $constraints]]
    if {$worst($constraints,$side) eq "none"} {
      give_up "no worst $side slack in the $constraints mode"
    }
  }
  set difference($side) [expr {round(($worst(handoff,$side) - $worst(flow,$side)) * 1000) / 1000.0}]
}

# Return {scene,side slack} of the worst path at a port in each mode, in ps.
proc port_slacks {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      foreach side {max min} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          set scene [lindex [$path tag] 1]
          if {$scene ni {flow handoff}} {
            $paths finish
            give_up "cannot tell the mode of a path at [get_full_name $pin]: [$path tag]"
          }
          set slack [slack_value [expr {[$path slack] * 1e12}]]
          if {$slack eq "none"} {
            continue
          }
          set key $scene,$side
          if {![dict exists $found $key] || $slack < [dict get $found $key]} {
            dict set found $key $slack
          }
        }
        $paths finish
      }
    }
  }
  return $found
}

# The worst slacks agree wherever one port delay agrees, so every port's
# own slack is compared too.
sta::find_requireds
set ports 0
set port_worst 0.0
set port_worst_name none
set mismatches {}
foreach port [get_ports *] {
  set slacks [port_slacks [sta::get_port_pin $port]]
  if {[dict size $slacks]} {
    incr ports
  }
  foreach side {max min} {
    set timed [lmap constraints {flow handoff} { dict exists $slacks $constraints,$side }]
    if {$timed eq {0 0}} {
      continue
    }
    if {$timed ne {1 1}} {
      lappend mismatches "[get_full_name $port] $side timed in one mode only"
      continue
    }
    set gap [expr {abs([dict get $slacks handoff,$side] - [dict get $slacks flow,$side])}]
    if {$gap > $port_worst} {
      set port_worst $gap
      set port_worst_name "[get_full_name $port] $side"
    }
    if {$gap > $tolerance} {
      lappend mismatches [format "%s %s %.3f ps apart" [get_full_name $port] $side $gap]
    }
  }
}
if {$ports == 0} {
  give_up "no port is timed"
}
foreach mismatch [lrange $mismatches 0 9] {
  puts "check: port $mismatch"
}
puts [format "check: %d timed ports, largest difference %.3f ps at %s" $ports $port_worst $port_worst_name]

# verdict
set verdict PASS
if {abs($difference(max)) > $tolerance || abs($difference(min)) > $tolerance || [llength $mismatches]} {
  set verdict FAIL
}
puts [format "check: row %-12s %-5s %-7s %9.3f %9.3f %7.3f %9.3f %9.3f %7.3f %5d %s" $level $mode $corner \
  $worst(flow,max) $worst(handoff,max) $difference(max) $worst(flow,min) $worst(handoff,min) $difference(min) \
  [llength $mismatches] $verdict]
if {$verdict ne "PASS"} {
  exit 1
}
