# Top level layout session

source flow/kit.tcl
source flow/top/settings.tcl
set top_top scupper
set top_dir $::env(TOP_DIR)
set top_reports $top_dir/reports
file mkdir $top_reports

# threads
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# kit and memory views
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
foreach lef [kit_macro_lefs $top_top] {
  read_lef $lef
}
foreach lib $kit_slow_libs {
  read_liberty $lib
}
foreach lib [kit_macro_libs $top_top] {
  read_liberty $lib
}

# partition abstract and timing view
foreach view [list $::env(TOP_PART_LEF) $::env(TOP_PART_LIB)] {
  if {![file exists $view]} {
    puts "flow: FAIL missing partition view $view"
    exit 1
  }
}
read_lef $::env(TOP_PART_LEF)
read_liberty $::env(TOP_PART_LIB)
set_dont_use $kit_layout_dont_use

# Read a stage's database with its constraints and wire values.
proc load_stage {name} {
  read_db $::top_dir/$name.odb
  read_sdc $::env(TOP_SDC)
  source $::kit_dir/setRC.tcl
  puts "flow: loaded $name"
}

# Write a stage's database and DEF.
proc save_stage {name} {
  write_db $::top_dir/$name.odb
  write_def $::top_dir/$name.def
  puts "flow: saved $name"
}

# Stop the stage with a message.
proc stage_fail {message} {
  puts "flow: FAIL $message"
  exit 1
}
