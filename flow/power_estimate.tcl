# Power estimate of a layout stage

source flow/kit.tcl
set top $::env(POWER_TOP)
set stage $::env(POWER_STAGE)
set stage_dir $::env(POWER_DIR)
set report $::env(POWER_REPORT)

set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# views at the typical corner, where power is signed off
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs [kit_macro_lefs $top]] {
  read_lef $lef
}
set libs [concat $kit_typical_libs [kit_macro_libs $top]]
if {[info exists ::env(POWER_PART_LEF)]} {
  read_lef $::env(POWER_PART_LEF)
  lappend libs $::env(POWER_PART_LIB)
}
foreach lib $libs {
  read_liberty $lib
}

# stage database and constraints
read_db $stage_dir/$stage.odb
set tree_built [expr {$stage ni {2_1_floorplan 2_2_grid 2_3_scan 2_4_merge 3_1_place 3_2_legal}}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(POWER_SDC)
source $kit_dir/setRC.tcl
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Take the extracted wires where the stage has them. POWER_WIRES=placement
# estimates them from placement anyway, to compare the two.
set spef $stage_dir/$stage.spef
if {[file exists $spef] && !([info exists ::env(POWER_WIRES)] && $::env(POWER_WIRES) eq "placement")} {
  read_spef $spef
  set wires "extracted $stage.spef"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}

# activity of the bench run
source $::env(POWER_ACTIVITY)

# Check that every register output and input port took the run's activity,
# because the timer quietly gives the rest a default.
set missing {}
foreach pin [all_registers -output_pins] {
  if {[lindex [get_property $pin activity] 2] ne "user"} {
    lappend missing [get_full_name $pin]
  }
}
foreach port [all_inputs -no_clocks] {
  if {[lindex [get_property $port activity] 2] ne "user"} {
    lappend missing [get_full_name $port]
  }
}
if {[llength $missing] > 0} {
  puts "power: FAIL [llength $missing] register outputs or inputs without the run's activity, first [lindex $missing 0]"
  exit 1
}

# groups
set summary [open $report.rpt w]
puts $summary "Power of $top at $stage, typical corner, $wires, activity of the bench run $::env(POWER_RUN)"
puts $summary ""
close $summary
report_power -digits 4 >> $report.rpt

# each instance
set table [open ${report}_instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] {*}$power] \t]
}
close $table

# netlist of the stage, for the clock network and units
write_verilog ${report}.v
puts "power: wrote $report.rpt and ${report}_instances.tsv"
