# Partition layout settings

# outline
set part_height 95.04
set part_width_step 1.728
set part_utilization 0.53

# The outline is frozen with the RTL. The floorplan still derives the width
# from the netlist and reports where the two part.
set part_frozen_width 114.048

# Cell area of the floorplan in release 1.2, the last netlist before the
# power recovery. The checks judge the frozen outline with it, since later
# netlists fill the outline less.
set part_frozen_cell_area 4031.37

# macros
set part_bank_master fakeram_256x128
set part_scale_master fakeram7_128x64
set part_macro_halo 2.0
set part_pin_band 10.0

# pins
set part_pin_layers {M5 M3}
set part_pin_margin 1.0
set part_pin_length 0.096
set part_pin_groups {
  {ri_*}
  {sb_*}
  {sq_*}
  {clk rst_n part_id* scan_en scan_in* scan_out*}
  {ro_*}
  {pn_*}
  {fn_*}
}

# routing
set part_min_layer M2
set part_max_layer M6
set part_free_layer M6
set part_free_every 3

# taps
set part_tap_distance 25

# power grid
set part_rail_width 0.018
set part_m5_width 0.12
set part_m5_spacing 0.072
set part_m5_pitch 5.184
set part_m5_offset 1.296
set part_m6_width 0.288
set part_m6_spacing 0.096
set part_m6_pitch 6.912
set part_m6_offset 1.728

# scan
set part_chains 8

# The chains are restitched by clock leaf once the tree is built. A crossing
# between leaves costs its estimated hold skew at this many microns of
# chain wire a ps.
set part_scan_skew_cost 0.5

# placement
set part_density 0.62
set part_seed 1

# checks
set part_placed_utilization_max 0.72

# clock tree
set part_clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set part_clock_root_buffer BUFx12f_ASAP7_75t_L
set part_clock_wire_layer M5
set part_clock_min_layer M4
set part_clock_max_skew 25
set part_memory_clock_lead 60
set part_memory_clock_delay 25
set part_memory_clock_distance_cost 0.2
set part_memory_clock_tolerance 10
set part_memory_clock_attempts 6
set part_memory_clock_buffer BUFx4_ASAP7_75t_L

# timing repair
set part_setup_margin 10
set part_hold_margin 5

# routing
set part_route_adjustment 0.25
set part_fill_cells {}
foreach flavor {L R SL} {
  lappend part_fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

# The four-lane derivative's own settings follow the common ones.
if {[info exists ::env(LANES)] && $::env(LANES) == 4} {
  source flow/part/settings_l4.tcl
}
