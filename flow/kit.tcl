# ASAP7 kit files

if {[info exists ::env(FLOW_HOME)]} {
  set kit_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  set kit_dir /opt/orfs/flow/platforms/asap7
}
set kit_lib_dir $kit_dir/lib/NLDM
set kit_lef_dir $kit_dir/lef

# threshold flavors, flops and clock cells first
set kit_vts {LVT RVT SLVT}
set kit_vt_tags {LVT L RVT R SLVT SL}

# technology and cell views
set kit_tech_lef $kit_lef_dir/asap7_tech_1x_201209.lef
set kit_cell_lefs {}
foreach vt $kit_vts {
  lappend kit_cell_lefs $kit_lef_dir/asap7sc7p5t_28_[dict get $kit_vt_tags $vt]_1x_220121a.lef
}

# slow corner, SS 0.63 V 100 C
set kit_slow_libs {}
foreach vt $kit_vts {
  lappend kit_slow_libs \
    $kit_lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $kit_lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $kit_lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $kit_lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

# fast corner, FF 0.77 V 0 C
set kit_fast_libs {}
foreach vt $kit_vts {
  lappend kit_fast_libs \
    $kit_lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
    $kit_lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
    $kit_lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
    $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib \
    $kit_lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
}

# typical corner, TT 0.70 V 25 C, for the timing views alone
set kit_typical_libs {}
foreach vt $kit_vts {
  lappend kit_typical_libs \
    $kit_lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz \
    $kit_lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
    $kit_lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz \
    $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib \
    $kit_lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
}

# memories of each level
set kit_macros(scupper_part) {fakeram_256x128 fakeram7_128x64}
set kit_macros(scupper) {fakeram_256x64 fakeram7_128x64 fakeram7_64x256}

proc kit_macro_lefs {top} {
  lmap name $::kit_macros($top) { string cat $::kit_lef_dir/$name.lef }
}

proc kit_macro_libs {top} {
  lmap name $::kit_macros($top) { string cat $::kit_lib_dir/$name.lib }
}

# cells kept out of synthesis and repair
# The scan swap needs a flop with a scan twin, and DFFHQx4 has none. Flops
# other than LVT are kept out because flops and clock cells stay LVT.
set kit_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* DFFHQx4* DFFLQ* DHL* DLL*
  DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
}

# Cells kept out of layout repairs. Scan flops and clock gates stay LVT.
set kit_layout_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFF* SDFL* DHL* DLL*
  SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL
}

# Return the options of the kit's first track grid on a layer.
proc kit_tracks {layer} {
  set tracks_file [open $::kit_dir/openRoad/make_tracks.tcl]
  set found {}
  foreach line [split [read $tracks_file] "\n"] {
    if {[regexp {^\s*make_tracks\s+(\S+)\s+(.*)$} $line -> name options] && $name eq $layer} {
      set found [dict create {*}$options]
      break
    }
  }
  close $tracks_file
  return $found
}

# placement
set kit_site asap7sc7p5t
set kit_tap_cell TAPCELL_ASAP7_75t_R
set kit_row_height 0.27

# Delay cells for hold repair. The ban on weak cells above keeps them out
# of synthesis and of every other repair, where their slow edges would cost
# setup time, but a hold buffer is there for its delay, and these give it
# at a fraction of a plain buffer's input load and internal power.
set kit_hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# The hold repair leaves every path at least setup_margin of setup slack.
proc repair_hold_with_delay_cells {margin {setup_margin 0}} {
  unset_dont_use [get_lib_cells $::kit_hold_cells]
  repair_timing -hold -hold_margin $margin -setup_margin $setup_margin {*}$::hold_repair_options
  set_dont_use [get_lib_cells $::kit_hold_cells]
}
