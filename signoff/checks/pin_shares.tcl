# Shares at the partition pins

# Return the pin where a partition pin's paths are split. An input's port
# cell, a buffer or the delay cell that hold repair may have put in its
# place, slows with the slope that the top's wire delivers, so the split
# falls at that cell's output. An output's stays at its driver, whose load
# the partition bounds by signing off at both ends of its range.
proc split_pin {leaf direction} {
  if {$direction ne "input"} {
    return $leaf
  }
  set cell [get_cells -of_objects $leaf]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    return $outputs
  }
  return $leaf
}

# Return a cell pin that stands for a partition's clk pin in the clock
# paths: its first load inside the partition.
proc partition_clock_load {instance} {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/clk]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      return $pin
    }
  }
  give_up "no loads on $instance/clk"
}

# In the shift mode, move the case analysis from the scan_en port to the
# scan flops' enables, and return those. Held at the port, it also holds the
# clock gates' test enables at 1, and the timer then passes no rising edge
# through the gates, so the flops behind them would go untimed. Returns the
# flops' enables and the gates' test enables.
proc scan_enables_at_flops {mode} {
  set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] \
    -filter "name == SE"]
  set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] \
    -filter "name == SE"]
  if {[llength $scan_enables] == 0 || [llength $gate_enables] == 0} {
    give_up "found [llength $scan_enables] scan flop enables and [llength $gate_enables] clock gate enables"
  }
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 $scan_enables
    puts "checks: scan_en held at [llength $scan_enables] scan flops, free at [llength $gate_enables] clock gates"
  }
  return [list $scan_enables $gate_enables]
}

# Return the names of the pins on the clock path to a clock pin, the pin
# itself included, from the clock's source port. The path is walked net by
# net: a net's driver, then that cell's clock input (its only input, or CLK
# at a clock gate). A net inside a partition with no driver there leaves it
# through the port of the same name.
proc clock_path_names {pin} {
  set key [get_full_name $pin]
  if {[info exists ::clock_path_cache($key)]} {
    return $::clock_path_cache($key)
  }
  set names [list $key]
  set current $pin
  for {set step 0} {$step < 500} {incr step} {
    set net [get_nets -quiet -of_objects $current]
    if {[llength $net] == 0} {
      give_up "no net on the clock path at [get_full_name $current]"
    }
    set driver {}
    foreach candidate [get_pins -quiet -of_objects $net] {
      if {![get_property $candidate is_hierarchical] && [get_property $candidate direction] eq "output"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      set net_name [get_full_name $net]
      set port [get_pins -quiet $net_name]
      if {[llength $port] == 1 && [get_property $port is_hierarchical]} {
        set current $port
        continue
      }
      if {[llength [get_ports -quiet $net_name]] == 1} {
        set ::clock_path_cache($key) [lsort $names]
        return $::clock_path_cache($key)
      }
      give_up "no driver of the clock net $net_name"
    }
    set cell [get_cells -of_objects $driver]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      set inputs [get_pins -quiet [get_full_name $cell]/CLK]
    }
    if {[llength $inputs] != 1} {
      give_up "no clock input on [get_full_name $cell] ([get_property $cell ref_name]) on a clock path"
    }
    lappend names [get_full_name $driver] [get_full_name $inputs]
    set current $inputs
  }
  give_up "the clock path to $key does not end"
}

# Return a pin's clock spread, late less early arrival, the smaller over
# both edges that reach it; a port, whose edge is one, has none.
proc clock_spread {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    if {[llength [get_ports -quiet $name]] == 0} {
      give_up "no pin or port $name on a clock path"
    }
    return 0.0
  }
  set spreads {}
  foreach edge {rise fall} {
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if {[string is double -strict $late] && [string is double -strict $early] && abs($late) < 1e6 && abs($early) < 1e6} {
      lappend spreads [expr {$late - $early}]
    }
  }
  if {[llength $spreads] == 0} {
    give_up "no clock arrival at $name"
  }
  return [tcl::mathfunc::min {*}$spreads]
}

# Return the credit that the timer gives for the clock path that two clock
# pins share: the spread between the late and early arrival at the last pin
# that both paths pass, which is the shared pin with the latest arrival.
proc shared_clock_credit {first second} {
  set key "[get_full_name $first] [get_full_name $second]"
  if {[info exists ::clock_credit_cache($key)]} {
    return $::clock_credit_cache($key)
  }
  set shared {}
  set names [clock_path_names $second]
  foreach name [clock_path_names $first] {
    if {[lsearch -sorted -exact $names $name] >= 0} {
      lappend shared $name
    }
  }
  set credit 0.0
  set latest {}
  foreach name $shared {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      set arrival [get_property $pin arrival_max_fall]
    }
    if {[string is double -strict $arrival] && abs($arrival) < 1e6 && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
      set credit [clock_spread $name]
    }
  }
  set ::clock_credit_cache($key) $credit
  return $credit
}

# Map each clocked cell to its clock pin, once.
proc clock_pin_of {cell} {
  if {![info exists ::clock_pin_map]} {
    set ::clock_pin_map [dict create]
    foreach pin [all_registers -clock_pins] {
      dict set ::clock_pin_map [get_full_name [get_cells -of_objects $pin]] $pin
    }
  }
  if {[dict exists $::clock_pin_map $cell]} {
    return [dict get $::clock_pin_map $cell]
  }
  return {}
}

# Return the cells at the far end of a partition pin's paths: the
# startpoints behind an input leaf, the endpoints ahead of an output leaf.
# Each entry is {cell clock_pin}, with cell "port" for a port of the top and
# clock_pin empty where the cell has no clock pin that the timer knows.
proc far_ends {leaf direction} {
  if {$direction eq "input"} {
    set ends [get_fanin -to $leaf -startpoints_only -flat]
  } else {
    set ends [get_fanout -from $leaf -endpoints_only -flat]
  }
  set found {}
  foreach end $ends {
    set name [get_full_name $end]
    if {[llength [get_ports -quiet $name]] > 0 && [llength [get_pins -quiet $name]] == 0} {
      lappend found [list port {}]
      continue
    }
    set cell [get_full_name [get_cells -of_objects $end]]
    lappend found [list $cell [clock_pin_of $cell]]
  }
  return [lsort -unique $found]
}

# Return the credit that every path through a partition pin earns at the
# least, between the far ends' clock pins and the partition's own clock
# load: nothing where a far end is a port or has no clock pin.
proc pin_credit {leaf direction partition_clock} {
  set ends [far_ends $leaf $direction]
  if {[llength $ends] == 0} {
    return 0.0
  }
  set credits {}
  foreach end $ends {
    lassign $end cell clock
    if {$clock eq ""} {
      return 0.0
    }
    lappend credits [shared_clock_credit $clock $partition_clock]
  }
  return [tcl::mathfunc::min {*}$credits]
}
