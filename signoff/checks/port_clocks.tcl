# Clock arrival at the port registers

source flow/kit.tcl
source signoff/checks/pin_shares.tcl
set level $::env(CHECKS_LEVEL)
set mode $::env(CHECKS_MODE)
set corner $::env(CHECKS_CORNER)
set out_dir $::env(CHECKS_DIR)
set run [expr {$mode eq "func" ? "$level-$corner" : "$level-$mode-$corner"}]
set name port-clocks-$run
set partitions 8
puts "checks: $name on the routed $level with extracted parasitics"

# Stop on anything that cannot be read or run.
proc give_up {message} {
  puts "checks: FAIL $::name: $message"
  exit 1
}
if {$level ni {part top} || $corner ni {slow fast} || $mode ni {func shift}} {
  give_up "unknown level $level, mode $mode or corner $corner"
}

# The functional mode times the buses. The shift mode times the scan chains'
# ports, and the buses where a path remains with the scan enable high.
set buses {ri sb sq rst ro pn fn}
if {$mode eq "shift"} {
  lappend buses scan
}
set bus_patterns {scan {scan_in* scan_out*}}
set corner_name [dict get {slow SS fast FF} $corner]

# inputs of the level
set inputs {}
if {$level eq "top"} {
  set design scupper
  set variables {CHECKS_TOP_NETLIST CHECKS_TOP_SPEF CHECKS_PART_NETLIST CHECKS_PART_SPEF CHECKS_SDC}
  if {$::env(CHECKS_TOP_STAGE) ne "6_final"} {
    give_up "the top is not routed ($::env(CHECKS_TOP_STAGE))"
  }
} else {
  set design scupper_part
  set variables {CHECKS_PART_NETLIST CHECKS_PART_SPEF CHECKS_SDC}
}
foreach variable $variables {
  set path $::env($variable)
  if {![file readable $path] || [file size $path] == 0} {
    give_up "cannot read $path"
  }
  dict set inputs $path [file mtime $path]
}

# The top compares its bus pins with the partition's own times at the same
# corner, which the partition's session wrote.
set budget_file $out_dir/port-clocks-[string map {top part} $run].pins
if {$level eq "top" && (![file readable $budget_file] || [file size $budget_file] == 0)} {
  give_up "cannot read $budget_file"
}

# libraries of the corner, memories of both levels
set libraries [concat [set kit_${corner}_libs] [kit_macro_libs scupper] [kit_macro_libs scupper_part]]
foreach library [lsort -unique $libraries] {
  read_liberty $library
}

# netlists, linked flat at the top
read_verilog $::env(CHECKS_PART_NETLIST)
if {$level eq "top"} {
  read_verilog $::env(CHECKS_TOP_NETLIST)
}
if {[catch {link_design $design} message]} {
  give_up "link failed: $message"
}

# parasitics of the level, and of every partition instance at the top
set spefs [list {} [expr {$level eq "top" ? $::env(CHECKS_TOP_SPEF) : $::env(CHECKS_PART_SPEF)}]]
if {$level eq "top"} {
  for {set index 0} {$index < $partitions} {incr index} {
    lappend spefs u_part$index $::env(CHECKS_PART_SPEF)
  }
}
foreach {path spef} $spefs {
  set options [expr {$path eq "" ? {} : [list -path $path]}]
  if {[catch {read_spef {*}$options $spef} message]} {
    give_up "cannot read $spef $options: $message"
  }
}

# the variant's constraints of the mode with the clock tree propagated
set ::clock_tree_built 1
read_sdc $::env(CHECKS_SDC)
set_propagated_clock [all_clocks]
lassign [scan_enables_at_flops $mode] scan_enables

# The partition's banks have a typical view only, and the top's constraints
# do not name them, so they get the partition's 10% derate here.
if {$level eq "top"} {
  set banks [get_lib_cells */fakeram_256x128]
  set_timing_derate -early -cell_delay 0.90 $banks
  set_timing_derate -late -cell_delay 1.10 $banks
}

# Fail on a driver without parasitics, except outputs that drive nothing.
set annotation_file $out_dir/${name}_annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation_file
set annotation [open $annotation_file]
set missing {}
foreach line [split [read $annotation] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match Found* $line]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $line]]
  if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend missing $line
  }
}
close $annotation
if {[llength $missing] > 0} {
  give_up "[llength $missing] drivers without parasitics, first [lrange $missing 0 3]"
}
puts "checks: $name linked $design with parasitics on every driver"
worst_slack -max
worst_slack -min

# Return the arrival at a pin in ps, midway between early and late.
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    give_up "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Return the worst of a timing property over rise and fall at a pin.
proc worst {pin property side} {
  set values [list [get_property $pin ${property}_rise] [get_property $pin ${property}_fall]]
  foreach value $values {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      give_up "no $property at [get_full_name $pin]"
    }
  }
  return [tcl::mathfunc::$side {*}$values]
}

# Take the clock pin's own arrival at the loads of its net, because the
# constraints' driving cell on clk adds a delay ahead of the pin.
set root_times {}
foreach pin [get_pins -quiet -of_objects [get_nets -quiet clk]] {
  if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
    lappend root_times [arrival $pin]
  }
}
if {[llength $root_times] == 0} {
  give_up "no loads on the net of clk"
}
set root [expr {[tcl::mathop::+ {*}$root_times] / [llength $root_times]}]

# Return the early and late clock arrival at the loads of a clock net.
proc clock_edges {net_name} {
  set early {}
  set late {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $net_name]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend early [get_property $pin arrival_min_rise]
      lappend late [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $early] == 0} {
    give_up "no loads on the clock net $net_name"
  }
  foreach time [concat $early $late] {
    if {![string is double -strict $time] || abs($time) > 1e6} {
      give_up "no clock arrival on $net_name"
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]
}

# Collect the insertion delay of every register from the clk pin, memories apart.
set memories [concat $kit_macros(scupper) $kit_macros(scupper_part)]
set clocks {}
set memory_clocks {}
set clocked {}
foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks clk]] {
  dict set clocked [get_full_name $pin] 1
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![dict exists $clocked [get_full_name $pin]]} {
    give_up "no clock reaches [get_full_name $pin]"
  }
  set cell [get_cells -of_objects $pin]
  set time [expr {[arrival $pin] - $root}]
  if {[get_property $cell ref_name] in $memories} {
    dict set memory_clocks [get_full_name $cell] $time
  } else {
    dict set clocks [get_full_name $cell] $time
  }
}
if {[dict size $clocks] == 0} {
  give_up "no registers in $design"
}
puts "checks: $name clock at [dict size $clocks] registers and [dict size $memory_clocks] memories"

# Return the mean insertion delay of some registers.
proc mean_of {times} {
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# The budgets count from the mean of the level's own registers: the whole
# partition alone, and the spine at the top.
set all_cells [dict keys $clocks]
set partition_cells [lsearch -all -inline $all_cells u_part*]
set own_cells [lsearch -all -inline -not $all_cells u_part*]
set reference [mean_of [lmap cell $own_cells { dict get $clocks $cell }]]

# Return a table row of count, least, largest, mean, spread, offset of the
# mean from the reference and the largest distance from the reference.
proc row {label ports times} {
  set least [tcl::mathfunc::min {*}$times]
  set largest [tcl::mathfunc::max {*}$times]
  set mean [mean_of $times]
  set distance [expr {max($largest - $::reference, $::reference - $least)}]
  return [format "%-24s %6s %9d %7.1f %7.1f %7.1f %7.1f %+7.1f %7.1f" $label $ports [llength $times] \
    $least $largest $mean [expr {$largest - $least}] [expr {$mean - $::reference}] $distance]
}
set rows {}
lappend rows [row [expr {$level eq "top" ? "spine registers" : "registers"}] - \
  [lmap cell $own_cells { dict get $clocks $cell }]]
if {[dict size $memory_clocks] > 0} {
  lappend rows [row memories - [dict values $memory_clocks]]
}

# each partition's registers at the top
if {$level eq "top"} {
  for {set index 0} {$index < $partitions} {incr index} {
    set cells [lsearch -all -inline $partition_cells u_part$index/*]
    if {[llength $cells] == 0} {
      give_up "no registers in u_part$index"
    }
    set times [lmap cell $cells { dict get $clocks $cell }]
    lappend rows [row "u_part$index registers" - $times]
  }
}

# Return the worst of a timing property over rise and fall at a pin, or
# nothing where no path of the mode passes the pin.
proc timed_worst {pin property side} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if {![string is double -strict $value]} {
      give_up "no $property at [get_full_name $pin]"
    }
    if {abs($value) < 1e6} {
      lappend values $value
    }
  }
  return [expr {[llength $values] == 0 ? "" : [tcl::mathfunc::$side {*}$values]}]
}

# Return the time at a leaf pin that a port budget bounds: the latest
# arrival at an input and the earliest required time at an output for
# setup, the earliest arrival and the latest required time for hold. Each
# edge keeps its own arrival and slack. Nothing where no path passes.
proc boundary {leaf direction check} {
  if {$direction eq "input"} {
    return [expr {$check eq "setup" ? [timed_worst $leaf arrival_max max] : [timed_worst $leaf arrival_min min]}]
  }
  set times {}
  foreach edge {rise fall} {
    if {$check eq "setup"} {
      set time [expr {[get_property $leaf arrival_max_$edge] + [get_property $leaf slack_max_$edge]}]
    } else {
      set time [expr {[get_property $leaf arrival_min_$edge] - [get_property $leaf slack_min_$edge]}]
    }
    if {abs($time) < 1e6} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [tcl::mathfunc::[expr {$check eq "setup" ? "min" : "max"}] {*}$times]
}

# Return the worst slack of the paths through a leaf pin, or nothing.
proc leaf_slack {leaf check} {
  return [timed_worst $leaf [dict get {setup slack_max hold slack_min} $check] min]
}

# Return a name without its instance prefix.
proc local {prefix name} {
  return [expr {$prefix eq "" ? $name : [string range $name [string length $prefix/] end]}]
}

# Return the port patterns of a bus.
proc bus_patterns {bus} {
  return [expr {[dict exists $::bus_patterns $bus] ? [dict get $::bus_patterns $bus] : [list ${bus}_*]}]
}

# Return {port point direction pin} of the pins just inside the partition
# where each port of a bus is split, with the instance prefix removed: the
# leaf pins that carry it, or an input buffer's output.
proc bus_leaves {prefix bus} {
  set found {}
  foreach pattern [bus_patterns $bus] {
    set pattern [expr {$prefix eq "" ? $pattern : "$prefix/$pattern"}]
    set ports [expr {$prefix eq "" ? [get_ports -quiet $pattern] : [get_pins -quiet $pattern]}]
    if {[llength $ports] == 0} {
      give_up "no ports $pattern"
    }
    foreach port $ports {
      set port_name [get_full_name $port]
      set direction [get_property $port direction]
      set count 0
      foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $port_name]] {
        if {[get_property $leaf is_hierarchical] || [get_property $leaf direction] ne $direction} {
          continue
        }
        set point [split_pin $leaf $direction]
        lappend found [list [local $prefix $port_name] [local $prefix [get_full_name $point]] $direction $point]
        incr count
      }
      if {$count == 0} {
        give_up "no leaf pin on $port_name"
      }
    }
  }
  return $found
}

# The spine's share is late where it delivers an input (setup) or needs an
# output held (hold), and early otherwise.
proc late {direction check} {
  return [expr {($direction eq "input") == ($check eq "setup")}]
}

# Return the partition's clock arrival that a check counts from: the early
# one where the spine's share is late, since the partition's registers then
# take their early edge, and the late one otherwise.
proc anchor {edges direction check} {
  return [lindex $edges [expr {[late $direction $check] ? 0 : 1}]]
}

# The shares at a pin may sum to more than the flat slack through it by
# no more than this, in ps. The partition's own session clocks it with the
# sharp edge of its constraints' driver, while the top drives its clk pin
# from a small delay buffer with a slower slope, which lengthens the
# partition's own clock insertion by a few ps in flat timing.
set sum_tolerance 10.0

# Return the partition instance that holds a cell, or nothing for the spine.
proc partition_of {cell} {
  return [expr {[regexp {^(u_part[0-9]+)/} $cell -> instance] ? $instance : ""}]
}

# Return the delay from one pin to another on the worst path of a check
# through both.
proc delay_between {from to check} {
  set paths [find_timing_paths -through $from -through $to -path_delay [dict get {setup max hold min} $check] \
    -group_path_count 1]
  if {[llength $paths] == 0} {
    give_up "no $check path from [get_full_name $from] to [get_full_name $to]"
  }
  set times {}
  foreach point [get_property [lindex $paths 0] points] {
    set pin [get_property $point pin]
    foreach end [list $from $to] {
      if {[get_full_name $pin] eq [get_full_name $end]} {
        dict set times [get_full_name $end] [get_property $point arrival]
      }
    }
  }
  if {[dict size $times] != 2} {
    give_up "the $check path from [get_full_name $from] to [get_full_name $to] does not name both"
  }
  return [expr {[dict get $times [get_full_name $to]] - [dict get $times [get_full_name $from]]}]
}

# The split is taken at the partition's port. Alone, the partition writes
# its own time at every bus leaf pin under its own constraints: the
# helper's reference register, its budgets and the driver and load that
# they assume, with the worst slack of its paths through the leaf. Between
# the leaf and the port, both sessions then time the same wire. At the top,
# each instance's flat time at the same leaf is compared with it. Both count
# from the clock's arrival at the partition's clk pin, so the top's tree,
# its early and late spread included, falls on the spine's side, less the
# credit that the timer gives for the clock path that the register at the
# far end and the partition's clk pin share. The margin is what the spine
# leaves of its share, negative where it takes more. The partition's own
# share is the slack of its paths behind each bus at its budgets.
#
# A scan hop from one partition's scan_out to another's scan_in has no
# spine register: the flat arrival holds the first partition's real output
# time. The top's part of the hop is judged between the two budgets: the
# first partition's promise at its leaf, counted from its early or late
# clk pin arrival, plus the top's wire to the second's leaf, against the
# second's budget there, with the credit for the clock path that the two
# clk pins share.
#
# The shares are then summed at every partition pin and compared with the
# flat slack through the pin: the spine's margin and the partition's own
# slack there, and at a hop both partitions' slacks with the top's part.
set boundary_rows {}
set sum_rows {}
set failures {}
set untimed 0
set checks {setup hold}
if {$level eq "part"} {
  set edges [clock_edges clk]
  set pins_file [open $out_dir/$name.pins.partial w]
  foreach bus $buses {
    foreach entry [bus_leaves "" $bus] {
      lassign $entry port relative direction leaf
      set times {}
      set slacks {}
      foreach check $checks {
        set time [boundary $leaf $direction $check]
        set slack [leaf_slack $leaf $check]
        if {$time eq "" || $slack eq ""} {
          if {$mode eq "func" || $bus eq "scan"} {
            give_up "no $mode $check path through $relative"
          }
          lappend times none
          lappend slacks none
          incr untimed
          continue
        }
        lappend times [format %.3f [expr {$time - [anchor $edges $direction $check]}]]
        lappend slacks [format %.3f $slack]
      }
      puts $pins_file "$port $relative $direction [join $times] [join $slacks]"
    }
  }
  close $pins_file
  file rename -force $out_dir/$name.pins.partial $budget_file

  # Worst slack of the partition's own paths behind each group of ports.
  # The functional mode judges them. In the shift mode this session times
  # the flops behind the clock gates too, from the reference register that
  # the constraints' helper picks among the flops that the gates' held test
  # enables leave clocked, which sign-off's reading of the shift mode does
  # not; there they are given for the sums at the top, and sign-off judges
  # the partition's own paths.
  foreach bus $buses {
    foreach pattern [bus_patterns $bus] {
      set ports [get_ports $pattern]
      set direction [get_property [lindex $ports 0] direction]
      set label [string trimright $pattern *]
      foreach check $checks {
        set paths [find_timing_paths [expr {$direction eq "input" ? "-from" : "-to"}] $ports \
          -path_delay [dict get {setup max hold min} $check] -group_path_count 1]
        if {[llength $paths] == 0} {
          if {$mode eq "func"} {
            give_up "no $check path through $pattern"
          }
          lappend boundary_rows [format "%-8s %-6s %5d %-5s %7s" $label $direction [llength $ports] $check untimed]
          continue
        }
        set slack [get_property [lindex $paths 0] slack]
        lappend boundary_rows [format "%-8s %-6s %5d %-5s %7.1f" $label $direction [llength $ports] $check $slack]
        if {$slack < 0 && $mode eq "func"} {
          lappend failures [format "the partition takes %.1f ps more than its %s share behind %s" [expr {-$slack}] \
            $check $pattern]
        }
      }
    }
  }
} else {
  set budgets {}
  set handle [open $budget_file]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 0} {
      continue
    }
    set values [lrange $line 3 6]
    if {[llength $line] != 7 || [lindex $line 2] ni {input output} || [llength [lsearch -all -not -regexp $values \
      {^(none|-?[0-9]+\.[0-9]+)$}]] > 0} {
      give_up "unparsed line '$line' in $budget_file"
    }
    dict set budgets [lindex $line 0],[lindex $line 1] [list [lrange $line 3 4] [lrange $line 5 6]]
  }
  close $handle
  if {[dict size $budgets] == 0} {
    give_up "no partition times in $budget_file"
  }

  # each partition's clock at its clk pin, and a load of that pin that
  # stands for it in the clock paths
  for {set index 0} {$index < $partitions} {incr index} {
    dict set edges_of u_part$index [clock_edges u_part$index/clk]
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet u_part$index/clk]] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
        lappend loads $pin
      }
    }
    dict set clock_load u_part$index [lindex $loads 0]
  }

  # Return the partition's time at its own leaf, and its slack there.
  proc own_times {instance port relative} {
    if {![dict exists $::budgets $port,$relative]} {
      give_up "the partition's times have no entry for $instance/$port at $relative"
    }
    return [dict get $::budgets $port,$relative]
  }

  set sum_worst {}
  foreach bus $buses {
    for {set index 0} {$index < $partitions} {incr index} {
      set instance u_part$index
      set edges [dict get $edges_of $instance]
      set worst {}
      set counts {}
      foreach entry [bus_leaves $instance $bus] {
        lassign $entry port relative direction leaf
        lassign [own_times $instance $port $relative] times slacks

        # Where the paths through the pin start or end: the spine and the
        # top's ports, or another partition (a scan hop).
        set others {}
        set spine 0
        foreach end [far_ends $leaf $direction] {
          set other [partition_of [lindex $end 0]]
          if {$other ne "" && $other ne $instance} {
            lappend others $other
          } else {
            set spine 1
          }
        }
        set others [lsort -unique $others]
        if {[llength $others] > 0 && ($spine || [llength $others] > 1 || $bus ne "scan")} {
          give_up "$instance/$port meets [join $others] and the spine"
        }
        if {[llength $others] > 0 && $direction eq "output"} {
          # judged at the other partition's scan input
          continue
        }
        set hop [expr {[llength $others] == 1}]
        if {$hop} {
          set from [lindex $others 0]
          set from_edges [dict get $edges_of $from]
          set from_leaf {}
          set cone [lmap pin [get_fanin -to $leaf -flat] { get_full_name $pin }]
          foreach candidate [bus_leaves $from scan] {
            lassign $candidate from_port from_relative from_direction from_pin
            if {$from_direction eq "output" && [get_full_name $from_pin] in $cone} {
              set from_leaf $candidate
            }
          }
          if {$from_leaf eq ""} {
            give_up "no scan output of $from reaches $instance/$port"
          }
          lassign $from_leaf from_port from_relative from_direction from_pin
          lassign [own_times $from $from_port $from_relative] from_times from_slacks
          set credit [shared_clock_credit [dict get $clock_load $from] [dict get $clock_load $instance]]
        } elseif {$direction eq "input"} {
          set credit [pin_credit $leaf $direction [dict get $clock_load $instance]]
        } else {
          # the flat required time at an output already holds the credit
          set credit 0.0
        }

        foreach check $checks budget $times own_slack $slacks {
          set flat_slack [leaf_slack $leaf $check]
          if {$budget eq "none" || $flat_slack eq ""} {
            if {$mode eq "func" || $bus eq "scan"} {
              give_up "no $mode $check time at $instance/$port"
            }
            incr untimed
            continue
          }
          if {$hop} {
            # the first partition's promise, counted from its own clk pin,
            # and the top's wire, from the second's clk pin
            set promise [lindex $from_times [expr {$check eq "setup" ? 0 : 1}]]
            set from_slack [lindex $from_slacks [expr {$check eq "setup" ? 0 : 1}]]
            if {$promise eq "none" || $from_slack eq "none"} {
              give_up "no $check time at $from/$from_port"
            }
            set wire [delay_between $from_pin $leaf $check]
            if {$check eq "setup"} {
              set flat [expr {[lindex $from_edges 1] + $promise + $wire - [lindex $edges 0]}]
            } else {
              set flat [expr {[lindex $from_edges 0] + $promise + $wire - [lindex $edges 1]}]
            }
            set shares [expr {$own_slack + $from_slack}]
          } else {
            set time [boundary $leaf $direction $check]
            set flat [expr {$time - [anchor $edges $direction $check]}]
            set shares $own_slack
          }
          set margin [expr {([late $direction $check] ? $budget - $flat : $flat - $budget) + $credit}]
          set kind [expr {$hop ? "$bus<$from" : $bus}]
          if {![dict exists $worst $kind,$check] || $margin < [lindex [dict get $worst $kind,$check] 0]} {
            dict set worst $kind,$check [list $margin $flat $budget $credit $port]
          }
          dict incr counts $kind,$check
          set difference [expr {$flat_slack - ($margin + $shares)}]
          set key [expr {$hop ? "scan hop" : "$bus $direction"}],$check
          if {![dict exists $sum_worst $key]} {
            dict set sum_worst $key [list 0 $difference $difference {} {}]
          }
          lassign [dict get $sum_worst $key] pins least most least_pin most_pin
          if {$least_pin eq "" || $difference < $least} {
            set least $difference
            set least_pin $instance/$port
          }
          if {$most_pin eq "" || $difference > $most} {
            set most $difference
            set most_pin $instance/$port
          }
          dict set sum_worst $key [list [incr pins] $least $most $least_pin $most_pin]
        }
      }
      foreach key [lsort [dict keys $worst]] {
        lassign [split $key ,] kind check
        lassign [dict get $worst $key] margin flat budget credit port
        lappend boundary_rows [format "%-12s %-9s %5d %-5s %7.1f %7.1f %7s %+7.1f" $kind $instance \
          [dict get $counts $key] $check $flat $budget [expr {$credit == 0 ? "-" : [format %.1f $credit]}] $margin]
        if {$margin < 0} {
          lappend failures [format "the %s takes %.1f ps more than its %s share at %s/%s" \
            [expr {[string match *<* $kind] ? "top's part of the scan hop from [lindex [split $kind <] 1]" : "spine"}] \
            [expr {-$margin}] $check $instance $port]
        }
      }
    }
  }

  # The shares at each pin sum to the flat slack through it, less what the
  # split cannot see: the partition's outputs drive the top's real load,
  # between the two loads that its own slack was judged at, and a pin whose
  # paths reach several registers at the far end gets the least credit.
  foreach key [lsort [dict keys $sum_worst]] {
    lassign [split $key ,] group check
    lassign [dict get $sum_worst $key] pins least most least_pin most_pin
    lappend sum_rows [format "%-12s %-5s %5d %+7.1f %-28s %+7.1f %s" $group $check $pins $least $least_pin $most $most_pin]
    if {$least < -$sum_tolerance} {
      lappend failures [format "the shares at %s sum to %.1f ps more than the flat %s slack" $least_pin [expr {-$least}] \
        $check]
    }
  }
}

# Group the ports by interface prefix and direction, scan_en alone. Case
# analysis is lifted from scan_en so that its fanout can be traced.
unset_case_analysis [get_ports scan_en]
if {$mode eq "shift"} {
  unset_case_analysis $scan_enables
}
set groups {}
set port_names {}
set unregistered {}
set direct {}
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  if {$port_name eq "clk"} {
    continue
  }
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat -trace_arcs all]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  set cells {}
  foreach pin $pins {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $memory_clocks $cell]} {
      lappend direct $port_name
    } elseif {[dict exists $clocks $cell]} {
      lappend cells $cell
    }
  }
  if {[llength $cells] == 0} {
    lappend unregistered $port_name
    continue
  }
  set group "[expr {$port_name eq "scan_en" ? "scan_en" : [lindex [split $port_name _] 0]}] ${direction}s"
  dict lappend port_names $group $port_name
  foreach cell $cells {
    dict set groups $group $cell 1
  }
}
if {[llength $direct] > 0} {
  give_up "[llength [lsort -unique $direct]] ports meet a memory with no register between, first [lrange $direct 0 3]"
}
if {[llength $unregistered] > 0} {
  give_up "[llength $unregistered] ports reach no register, first [lrange $unregistered 0 3]"
}
if {[dict size $groups] == 0} {
  give_up "no ports of $design reach a register"
}

# Name each group by its ports' common prefix, inputs first.
set labelled {}
dict for {group names} $port_names {
  set label [lindex $names 0]
  if {[llength $names] > 1} {
    set label [string trimright [::tcl::prefix longest $names ""] {[}]*
  }
  lappend labelled [list [lindex $group end] $label $group]
}
foreach entry [lsort -index 0 [lsort -index 1 $labelled]] {
  lassign $entry direction label group
  set label [format "%-16s %s" $label [string range $direction 0 end-1]]
  lappend rows [row $label [llength [dict get $port_names $group]] [lmap cell [dict keys [dict get $groups $group]] { dict get $clocks $cell }]]
}

# Time scan_en from its pin to every scan flop and clock gate, since both
# modes hold it constant and no other run times it.
set enable_ends [get_fanout -from [get_ports scan_en] -endpoints_only -flat -trace_arcs all]
worst_slack -max
worst_slack -min
set starts {}
foreach side {max min} {
  set path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1] 0]
  if {$path eq ""} {
    give_up "no timed path from scan_en"
  }
  dict set starts $side [get_property [lindex [get_property $path points] 0] arrival]
}
set latest [tcl::mathfunc::max {*}[lmap pin $enable_ends { worst $pin arrival_max max }]]
set earliest [tcl::mathfunc::min {*}[lmap pin $enable_ends { worst $pin arrival_min min }]]
set enable_row [format "scan_en to %d pins: earliest %.1f, latest %.1f ps after the scan_en pin" [llength $enable_ends] \
  [expr {$earliest - [dict get $starts min]}] [expr {$latest - [dict get $starts max]}]]

# Stop if a layout was rewritten while this session read it.
dict for {path time} $inputs {
  if {![file exists $path] || [file mtime $path] != $time} {
    give_up "$path changed during the run"
  }
}

# Write the table under a temporary name, so that a session that stops
# early leaves none behind.
set result [open $out_dir/$name.txt.partial w]
puts $result "Clock at the port registers of $design, $corner_name, $mode mode, routed layout with extracted parasitics"
puts $result [format "Times in ps from the clk pin, midway between early and late. The constraints' driver adds %.1f ps ahead of it." $root]
puts $result [format "Offsets count from the mean of the %s registers, %.1f ps." [expr {$level eq "top" ? "spine" : "partition"}] $reference]
puts $result ""
puts $result [format "%-24s %6s %9s %7s %7s %7s %7s %7s %7s" group ports registers min max mean spread offset distance]
foreach line $rows {
  puts $result $line
}
puts $result ""
puts $result $enable_row
puts $result ""
if {$level eq "top"} {
  puts $result "Spine's share at the partition ports: the flat time at the leaf pins against the partition's own time"
  puts $result "there at its budgets, in ps from the clock at the instance's clk pin, early for input setup and output"
  puts $result "hold, late otherwise. An input counts after its port buffer, with the credit for the clock path"
  puts $result "that the register at the far end and the clk pin share; an output's required time holds it already (-)."
  puts $result "A scan hop (scan<u_partK) counts from partition K's promise at its scan output and its clk pin, plus"
  puts $result "the top's wire. The margin is the worst of the bus, with its credit."
  puts $result [format "%-12s %-9s %5s %-5s %7s %7s %7s %7s" bus partition pins check flat budget credit margin]
} else {
  puts $result "Partition's share: worst slack of its own paths behind each group of ports, at its budgets"
  if {$mode eq "shift"} {
    puts $result "(for the sums at the top; sign-off judges the partition's own paths in the shift mode)"
  }
  puts $result [format "%-8s %-6s %5s %-5s %7s" ports side ports check slack]
}
foreach line $boundary_rows {
  puts $result $line
}
if {$level eq "top"} {
  puts $result ""
  puts $result [format "Shares summed against the flat slack at each pin: flat slack less the spine's margin and the partitions'"]
  puts $result [format "own slack there, least and most over the pins of each group; a sum more than %.1f ps over the flat" \
    $sum_tolerance]
  puts $result "slack fails. Pins that no path of the mode passes: $untimed."
  puts $result [format "%-12s %-5s %5s %7s %-28s %7s %s" group check pins least at most at]
  foreach line $sum_rows {
    puts $result $line
  }
}
close $result
foreach line [concat $rows [list $enable_row] $boundary_rows $sum_rows] {
  puts "checks: $name $line"
}
file rename -force $out_dir/$name.txt.partial $out_dir/$name.txt

# verdict on the shares at every port and placement
foreach failure [lrange $failures 0 19] {
  puts "checks: FAIL $name: $failure"
}
if {[llength $failures] > 0} {
  puts "checks: FAIL $name: [llength $failures] bus shares over budget"
  exit 1
}
puts "checks: PASS $name: [dict size $groups] port groups of $design measured, every bus within its share"
