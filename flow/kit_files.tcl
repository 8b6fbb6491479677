# Kit file lists for make

source [file join [file dirname [info script]] kit.tcl]
lassign $argv kind top

# print one list
switch $kind {
  slow_libs {
    puts [concat $kit_slow_libs [kit_macro_libs $top]]
  }
  fast_libs {
    puts [concat $kit_fast_libs [kit_macro_libs $top]]
  }
  lefs {
    puts [concat [list $kit_tech_lef] $kit_cell_lefs [kit_macro_lefs $top]]
  }
  layouts {
    puts [lmap vt $kit_vts { string cat $kit_dir/gds/asap7sc7p5t_28_[dict get $kit_vt_tags $vt]_220121a.gds }]
  }
  stream_tech {
    puts $kit_dir/KLayout/asap7.lyt
  }
  default {
    puts stderr "kit_files: unknown list $kind"
    exit 1
  }
}
