# Partition layout settings

# outline
set part_height 95.04
set part_width_step 1.728
set part_utilization 0.53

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

# placement
set part_density 0.62
set part_seed 1

# checks
set part_placed_utilization_max 0.72
