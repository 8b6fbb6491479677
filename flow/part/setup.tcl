# Partition layout session

source flow/kit.tcl
source flow/part/settings.tcl
set part_top scupper_part
set part_dir $::env(PART_DIR)
set part_reports $part_dir/reports
file mkdir $part_reports

# threads
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# views
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
foreach lef [kit_macro_lefs $part_top] {
  read_lef $lef
}
# One corner a session, slow unless PART_CORNER names another. A stage that
# repairs setup and hold together sets part_corners to both corners first.
set part_corner slow
if {[info exists ::env(PART_CORNER)]} {
  set part_corner $::env(PART_CORNER)
}
if {![info exists part_corners]} {
  set part_corners [list $part_corner]
}
if {[llength $part_corners] > 1} {
  define_corners {*}$part_corners
  foreach corner $part_corners {
    foreach lib [concat [set kit_${corner}_libs] [kit_macro_libs $part_top]] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [set kit_${part_corner}_libs] {
    read_liberty $lib
  }
  foreach lib [kit_macro_libs $part_top] {
    read_liberty $lib
  }
}
set_dont_use $kit_layout_dont_use

# the layout tool's own settings, where the build names a file of them
set hold_repair_options {}
if {[info exists ::env(PART_TOOL_SETTINGS)] && $::env(PART_TOOL_SETTINGS) ne ""} {
  source $::env(PART_TOOL_SETTINGS)
}

# Read a stage's database with its constraints and wire values.
proc load_stage {name} {
  read_db $::part_dir/$name.odb
  read_sdc $::env(PART_SDC)
  source $::kit_dir/setRC.tcl
  puts "flow: loaded $name"
}

# Write a stage's database and DEF.
proc save_stage {name} {
  write_db $::part_dir/$name.odb
  write_def $::part_dir/$name.def
  puts "flow: saved $name"
}

# Stop the stage with a message.
proc stage_fail {message} {
  puts "flow: FAIL $message"
  exit 1
}
