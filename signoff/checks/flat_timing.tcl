# Flat timing across both levels

source flow/kit.tcl
set mode $::env(CHECKS_MODE)
set corner $::env(CHECKS_CORNER)
set out_dir $::env(CHECKS_DIR)
set name flat-$mode-$corner
set buses {ri sb sq ro pn fn}
set partitions 8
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

# Return the worst slack of paths through a set of pins, or none.
proc slack_through {pins side} {
  set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1]
  if {[llength $ends] == 0} {
    return none
  }
  return [format %.1f [get_property [lindex $ends 0] slack]]
}

# Write the worst slack per bus and partition instance under a temporary
# name, so that a session that stops early leaves no segments behind.
set segments [open $out_dir/$name.segments.partial w]
foreach bus $buses {
  for {set index 0} {$index < $partitions} {incr index} {
    set pins [get_pins -quiet u_part$index/${bus}_*]
    if {[llength $pins] == 0} {
      give_up "no pins u_part$index/${bus}_*"
    }
    puts $segments "$bus u_part$index [llength $pins] [slack_through $pins max] [slack_through $pins min]"
  }
}
close $segments

# Stop if a layout was rewritten while this session read it.
dict for {path time} $inputs {
  if {![file exists $path] || [file mtime $path] != $time} {
    give_up "$path changed during the run"
  }
}
file rename -force $out_dir/$name.segments.partial $out_dir/$name.segments
puts "checks: wrote the slack of [expr {[llength $buses] * $partitions}] segments"

# verdict
set result [format "setup WNS %.1f TNS %.1f hold WNS %.1f TNS %.1f ps" $setup_wns $setup_tns $hold_wns $hold_tns]
set summary [open $out_dir/$name.summary w]
puts $summary "$name $setup_wns $setup_tns $hold_wns $hold_tns"
close $summary
if {$setup_wns < 0 || $hold_wns < 0} {
  puts "checks: FAIL $name: $result"
  exit 1
}
puts "checks: PASS $name: $result"
