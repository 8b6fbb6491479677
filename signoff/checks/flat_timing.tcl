# Flat timing across both levels

source flow/kit.tcl
source signoff/checks/pin_shares.tcl
set mode $::env(CHECKS_MODE)
set corner $::env(CHECKS_CORNER)
set out_dir $::env(CHECKS_DIR)
set name flat-$mode-$corner
set partitions 8

# The SDCs hold scan_en constant, and integration changes it only 1.0 to 4.0 ns after a shift edge.
set scan_en_earliest 1000
set scan_en_latest 4000

puts "checks: $name from $::env(CHECKS_TOP_NETLIST) and $::env(CHECKS_PART_NETLIST)"

# Stop on anything that cannot be read or run.
proc give_up {message} {
  puts "checks: FAIL $::name: $message"
  exit 1
}
set inputs {}
foreach variable {CHECKS_TOP_NETLIST CHECKS_TOP_SPEF CHECKS_PART_NETLIST CHECKS_PART_SPEF} {
  if {![file readable $::env($variable)]} {
    give_up "cannot read $::env($variable)"
  }
  dict set inputs $::env($variable) [file mtime $::env($variable)]
}

# libraries of the corner, memories of both levels
set libraries [concat [set kit_${corner}_libs] [kit_macro_libs scupper] [kit_macro_libs scupper_part]]
foreach library [lsort -unique $libraries] {
  read_liberty $library
}

# both netlists, linked flat
read_verilog $::env(CHECKS_PART_NETLIST)
read_verilog $::env(CHECKS_TOP_NETLIST)
if {[catch {link_design scupper} message]} {
  give_up "link failed: $message"
}
set instances [llength [get_cells -hierarchical *]]
puts "checks: linked $instances instances"

# parasitics of the top and of every partition instance
read_spef $::env(CHECKS_TOP_SPEF)
for {set index 0} {$index < $partitions} {incr index} {
  read_spef -path u_part$index $::env(CHECKS_PART_SPEF)
}
puts "checks: read the top's parasitics and the partition's for $partitions instances"

# The level's constraints, with the clock tree built. A top placed
# before its tree is timed with ideal clocks.
set stage $::env(CHECKS_TOP_STAGE)
if {$stage eq "3_2_legal"} {
  puts "checks: note the top from $stage has no clock tree, so clocks are ideal"
} else {
  set ::clock_tree_built 1
}
read_sdc constraints/scupper_$mode.sdc

# Move the shift mode's case analysis from the scan_en port to the scan
# flops' enables. Held at the port, it also holds the clock gates' test
# enables at 1, and the timer then passes no rising edge through the gates,
# so the flops behind them would go untimed.
lassign [scan_enables_at_flops $mode] scan_enables gate_enables

# The partition's banks have a typical view only. The top's constraints do
# not name them, so they get the partition's 10% derate here.
set banks [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 $banks
set_timing_derate -late -cell_delay 1.10 $banks

# Fail on any driver without parasitics, except outputs that drive nothing.
set report_file $out_dir/$name.rpt
report_parasitic_annotation -report_unannotated > $out_dir/${name}_annotation.rpt
set annotation [open $out_dir/${name}_annotation.rpt]
set annotation_lines [split [read $annotation] "\n"]
close $annotation
set dangling 0
set missing {}
foreach line $annotation_lines {
  set line [string trim $line]
  if {$line eq "" || [string match Found* $line]} {
    if {[regexp {^Found (\d+) partially} $line -> partial] && $partial > 0} {
      lappend missing "$partial partially annotated"
    }
    continue
  }
  set pin [get_pins -quiet $line]
  if {[llength $pin] == 0} {
    lappend missing $line
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    incr dangling
  } else {
    lappend missing $line
  }
}
puts "checks: $dangling unannotated outputs drive nothing, [llength $missing] other unannotated drivers"
if {[llength $missing] > 0} {
  give_up "drivers without parasitics, first [lrange $missing 0 3]"
}

# worst and total slack of setup and hold
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 5 -digits 1 > $report_file
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -violators >> $report_file

# Return a slack or arrival in ps, or none where nothing is timed.
proc timing_value {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  return [format %.1f $value]
}

# Return the latest and earliest arrival at a pin over both transitions.
proc pin_arrivals {pin} {
  set late {}
  set early {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_max_$edge]
    if {[string is double -strict $value] && abs($value) < 1e20} {
      lappend late $value
    }
    set value [get_property $pin arrival_min_$edge]
    if {[string is double -strict $value] && abs($value) < 1e20} {
      lappend early $value
    }
  }
  set late [expr {[llength $late] ? [tcl::mathfunc::max {*}$late] : "none"}]
  set early [expr {[llength $early] ? [tcl::mathfunc::min {*}$early] : "none"}]
  return [list [timing_value $late] [timing_value $early]]
}

# Return the earliest required time at a pin for setup and the latest for
# hold, each edge with its own arrival and slack.
proc pin_required {pin} {
  set setup {}
  set hold {}
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    set slack [get_property $pin slack_max_$edge]
    if {[timing_value $arrival] ne "none" && [timing_value $slack] ne "none"} {
      lappend setup [expr {$arrival + $slack}]
    }
    set arrival [get_property $pin arrival_min_$edge]
    set slack [get_property $pin slack_min_$edge]
    if {[timing_value $arrival] ne "none" && [timing_value $slack] ne "none"} {
      lappend hold [expr {$arrival - $slack}]
    }
  }
  set setup [expr {[llength $setup] ? [tcl::mathfunc::min {*}$setup] : "none"}]
  set hold [expr {[llength $hold] ? [tcl::mathfunc::max {*}$hold] : "none"}]
  return [list [timing_value $setup] [timing_value $hold]]
}

# Write one line for each cell pin that a partition pin of the bus meets
# inside the partition: the first loads of an input, the driver of an output.
# With split set, an input's line is taken after its port buffer, where the
# bus plan splits it, with the credit for the clock path that the register
# at the far end and the partition's clk pin share; an output's required
# time holds that credit already, and its line gives none.
proc write_boundary {channel bus instance pattern {split 1}} {
  set pins [get_pins -quiet $instance/$pattern]
  if {[llength $pins] == 0} {
    give_up "no pins $instance/$pattern"
  }
  set count 0
  set clock [partition_clock_load $instance]
  foreach pin $pins {
    set bit [string range [get_full_name $pin] [string length $instance/] end]
    set direction [get_property $pin direction]
    set leaves {}
    foreach leaf [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]]] {
      if {![get_property $leaf is_hierarchical] && [get_property $leaf direction] eq $direction} {
        lappend leaves $leaf
      }
    }
    if {[llength $leaves] == 0} {
      puts $channel "boundary $bus $instance $bit - $direction none none none none none none none"
      continue
    }
    foreach leaf $leaves {
      if {$split} {
        set leaf [split_pin $leaf $direction]
      }
      puts $channel "boundary $bus $instance $bit [get_full_name $leaf] $direction\
        [timing_value [get_property $leaf slack_max]] [timing_value [get_property $leaf slack_min]] [pin_arrivals $leaf]\
        [pin_required $leaf] [expr {$direction eq "input" ? [format %.1f [pin_credit $leaf $direction $clock]] : "0.0"}]"
      incr count
    }
  }
  return $count
}

# Write the timing that the bus plan splits into segments under a temporary
# name, so that a session that stops early leaves no segments behind.
set segments [open $out_dir/$name.segments.partial w]
puts $segments "timing $mode $corner"
set records 0

# count the registers that the clock reaches
set registers 0
set clocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  incr registers
  if {[timing_value [get_property $pin arrival_max_rise]] ne "none"} {
    incr clocked
  }
}
puts "checks: $name: $clocked of $registers registers clocked"
puts $segments "clocked $clocked $registers"
incr records

# mean clock arrival at the registers of the spine and of each partition
# instance, midway between early and late
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set full [get_full_name $pin]
  if {![string match */CLK $full]} {
    continue
  }
  set owner [lindex [split $full /] 0]
  if {![regexp {^u_part\d+$} $owner]} {
    set owner spine
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e20} {
    continue
  }
  dict lappend arrivals $owner [expr {($late + $early) / 2.0}]
}
set means {}
dict for {owner values} $arrivals {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $owner $mean
  puts $segments "reference $owner [format %.1f $mean] [llength $values]"
  incr records
}

# early and late clock arrival at each partition's clk pin, which the bus
# plan splits the buses from
for {set index 0} {$index < $partitions} {incr index} {
  set early {}
  set late {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet u_part$index/clk]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend early [get_property $pin arrival_min_rise]
      lappend late [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $early] == 0} {
    give_up "no loads on u_part$index/clk"
  }
  puts $segments [format "clock u_part%d %.3f %.3f" $index [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] \
    [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]
  incr records
}

# partition pins of every bus and the reset
set patterns {ri ri_* sb sb_* sq sq_* ro ro_* pn pn_* fn fn_* rst_n rst_n}
for {set index 0} {$index < $partitions} {incr index} {
  foreach {bus pattern} $patterns {
    incr records [write_boundary $segments $bus u_part$index $pattern]
  }
}

# top ports
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  if {$port_name eq "clk"} {
    continue
  }
  puts $segments "port $port_name [get_property $port direction]\
    [timing_value [get_property $port slack_max]] [timing_value [get_property $port slack_min]]"
  incr records
}

# data and asynchronous inputs of the spine's registers
foreach pin [all_registers -data_pins] {
  set full [get_full_name $pin]
  if {[string match u_part* $full] || ![regexp {/(D|RESETN|SETN)$} $full]} {
    continue
  }
  puts $segments "register $full [timing_value [get_property $pin slack_max]] [timing_value [get_property $pin slack_min]]"
  incr records
}

# Time scan_en from its pin to every scan flop and clock gate enable, with
# the case analysis lifted, once every result above is taken.
if {$mode eq "shift"} {
  unset_case_analysis $scan_enables
  if {![info exists outside]} {
    give_up "the shift constraints set no clock reference for the ports"
  }
  set port [get_ports scan_en]
  set_input_delay {*}$outside -max $scan_en_latest $port
  set_input_delay {*}$outside -min $scan_en_earliest $port

  # The constraints chose their reference register while the gated flops
  # were unclocked, so give its offset from the spine's mean arrival.
  set offset none
  set at [lsearch -exact $outside -reference_pin]
  if {$at >= 0 && [dict exists $means spine]} {
    set reference [lindex $outside $at+1]
    set late [timing_value [get_property $reference arrival_max_rise]]
    set early [timing_value [get_property $reference arrival_min_rise]]
    if {$late ne "none" && $early ne "none"} {
      set offset [format %.1f [expr {($late + $early) / 2.0 - [dict get $means spine]}]]
    }
  }

  # worst path each way, and the time at the pin that it starts from
  set worst_ends {}
  set starts {}
  foreach side {max min} {
    set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1]
    if {[llength $paths] == 0} {
      give_up "no $side path from scan_en"
    }
    set path [lindex $paths 0]
    lappend worst_ends [get_full_name [get_property $path endpoint]]
    lappend starts [timing_value [get_property [lindex [get_property $path points] 0] arrival]]
  }
  puts $segments "enable scan_en $scan_en_earliest $scan_en_latest [timing_value [get_property $port slack_max]]\
    [timing_value [get_property $port slack_min]] [join $worst_ends] [join $starts] $offset"
  incr records

  # worst slack and arrival range of the enables of the spine and each partition
  set owners {}
  foreach pin [concat $scan_enables $gate_enables] {
    set full [get_full_name $pin]
    set owner [lindex [split $full /] 0]
    if {![regexp {^u_part\d+$} $owner]} {
      set owner spine
    }
    if {![dict exists $owners $owner]} {
      dict set owners $owner {count 0 timed 0 setup {none -} hold {none -} late {} early {}}
    }
    dict with owners $owner {
      incr count
      set slack_max [timing_value [get_property $pin slack_max]]
      set slack_min [timing_value [get_property $pin slack_min]]
      lassign [pin_arrivals $pin] arrival_max arrival_min
      if {"none" ni [list $slack_max $slack_min $arrival_max $arrival_min]} {
        incr timed
        if {[lindex $setup 0] eq "none" || $slack_max < [lindex $setup 0]} {
          set setup [list $slack_max $full]
        }
        if {[lindex $hold 0] eq "none" || $slack_min < [lindex $hold 0]} {
          set hold [list $slack_min $full]
        }
        lappend late $arrival_max
        lappend early $arrival_min
      }
    }
  }
  foreach owner [lsort [dict keys $owners]] {
    dict with owners $owner {
      set late [expr {$timed ? [lsort -real $late] : {none}}]
      set early [expr {$timed ? [lsort -real $early] : {none}}]
      puts $segments "enables $owner $count $timed [lindex $setup 0] [lindex $setup 1] [lindex $hold 0]\
        [lindex $hold 1] [lindex $late 0] [lindex $late end] [lindex $early 0] [lindex $early end]"
    }
    incr records
  }
  for {set index 0} {$index < $partitions} {incr index} {
    incr records [write_boundary $segments scan_en u_part$index scan_en 0]
  }
}
close $segments
puts "checks: wrote $records timing records for the bus plan"

# Stop if a layout was rewritten while this session read it.
dict for {path time} $inputs {
  if {![file exists $path] || [file mtime $path] != $time} {
    give_up "$path changed during the run"
  }
}
file rename -force $out_dir/$name.segments.partial $out_dir/$name.segments

# verdict
set result [format "setup WNS %.1f TNS %.1f hold WNS %.1f TNS %.1f ps, %d of %d registers clocked" \
  $setup_wns $setup_tns $hold_wns $hold_tns $clocked $registers]
set summary [open $out_dir/$name.summary w]
puts $summary "$name $setup_wns $setup_tns $hold_wns $hold_tns $clocked $registers"
close $summary
if {$setup_wns < 0 || $hold_wns < 0 || $clocked != $registers} {
  puts "checks: FAIL $name: $result"
  exit 1
}
puts "checks: PASS $name: $result"
