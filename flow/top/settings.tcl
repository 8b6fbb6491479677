# Top level layout settings

# partitions
set top_part_master scupper_part
set top_part_pattern {u_part[0-7]}
set top_pairs 4
set top_grid_step 1.728
set top_channel 3.456

# Rows keep this far from every macro, partitions and memories alike.
set top_macro_halo_x 1.728
set top_macro_halo_y 1.08

# spine strip and east column, snapped in the floorplan
# The strip carries about 1,260 bus wires the whole way (ingress 524, egress
# 514, pass and fill powers 146, broadcast 77) on M4 and M6, which give 36
# tracks per um. At 60 um the buses take 58% of those tracks.
set top_strip_height 60.0
set top_column_width 85.0

# hub memories, each against the east edge
set top_norm_master fakeram_256x64
set top_scale_master fakeram7_128x64
set top_mask_master fakeram7_64x256
set top_memory_gap 2.0

# The memories stand this far off the strip. Flush against it, the gcells
# on their edges lost half their tracks just where the egress bus turns
# east to its pins, and the global route overflowed there.
set top_memory_strip_gap 5.0

# east column contents
set top_egress_pattern {u_egress.*}

# merge chains of the partitions' outputs, one gate a pair
set top_merge_first_master OR2x2_ASAP7_75t_R
set top_merge_next_master OR3x2_ASAP7_75t_R

# pins, listed from the south end of each edge
set top_pin_layers {M4 M6}
set top_pin_length 0.096
set top_west_groups {
  {in_data*}
  {in_kind* in_first in_valid in_ready}
  {err_sync}
  {clk rst_n}
  {scan_en scan_in*}
}
set top_east_groups {
  {out_data*}
  {out_first out_valid out_ready}
  {scan_out*}
}

# routing
set top_min_layer M2
set top_max_layer M7

# taps
set top_tap_distance 25
set top_row_min_width 14.0

# power grid
set top_rail_width 0.018
set top_m5_width 0.12
set top_m5_spacing 0.072
set top_m5_pitch 10.368
set top_m5_offset 1.296
set top_m6_width 0.288
set top_m6_spacing 0.096
set top_m6_pitch 12.096
set top_m6_offset 3.024

# The upper straps are twice as dense as a first grid on a 24.192 um pitch,
# which dropped 4.3% at the hub memories and 2 to 2.7% at the partitions'
# pins against the 2% limit. M7 carries few signals and M8 and M9 none.
set top_m7_width 0.544
set top_m7_spacing 0.544
set top_m7_pitch 6.048
set top_m7_offset 2.592
set top_m8_width 1.6
set top_m8_spacing 1.6
set top_m8_pitch 12.096
set top_m8_offset 3.024
set top_m9_width 1.6
set top_m9_spacing 1.6
set top_m9_pitch 12.096
set top_m9_offset 3.024
set top_m67_cut_pitch 0.078

# Dense M5 straps over the hub memories. The core grid's M5 crossed each
# memory's M4 pins only once or twice a net, and the scale memory dropped
# 2.4% behind them.
set top_memory_m5_width 0.312
set top_memory_m5_spacing 0.312
set top_memory_m5_pitch 2.592
set top_memory_m5_offset 0.648
set top_m89_cut_pitch 0.114

# scan
set top_chains 8

# The chains are restitched by clock leaf once the tree is built. A crossing
# between leaves costs its estimated hold skew at this many microns of
# chain wire a ps.
set top_scan_skew_cost 0.5

# placement
set top_density 0.55
set top_seed 1

# clock tree
set top_clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set top_clock_root_buffer BUFx12f_ASAP7_75t_L
set top_clock_leaf_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set top_clock_wire_layer M5
set top_clock_min_layer M4
set top_clock_max_skew 30
set top_clock_max_sink_slew 60
set top_clock_cluster_size 16
set top_clock_cluster_diameter 25
set top_memory_count 3
set top_memory_clock_lead 60

# memories hung on the tree and partitions delayed by hand
set top_hang_buffer BUFx4_ASAP7_75t_L
set top_hang_delay 25
set top_hang_distance_cost 1.0
set top_hang_tolerance 8
set top_hang_attempts 6
set top_partition_delay_buffer BUFx2_ASAP7_75t_L
set top_partition_delay_limit 6

# timing repair
# The repair stages read each partition as its port budgets state it, so
# these margins only cover the gap between the repair's wire estimates and
# the extracted wires.
set top_setup_margin 10
set top_hold_margin 5

# The partitions are signed off with 0.1 to 20 fF on each output. The
# contract views limit each output's load to 15 fF, so that the top's
# repair buffers a longer net and its loads keep 5 fF inside the range.
set top_partition_output_load 15

# Extracted slews came out up to 14% over the global route's estimate on
# nets that run the length of the spine, so repair keeps 20% in hand.
set top_slew_margin 20
set top_route_slew_margin 5

# routing
# The top's layers are a fifth used, but the 523 egress nets funnel into
# the east pins between the memories. A 10% reserve left about 25 gcell
# edges there one track over, none short of real tracks, so 5% is kept,
# and a few edges over that reserve are accepted.
set top_route_adjustment 0.05
set top_route_iterations 100
set top_route_overflow_limit 20
set top_fill_cells {}
foreach flavor {L R SL} {
  lappend top_fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

# The four-lane derivative's own settings follow the common ones.
if {[info exists ::env(LANES)] && $::env(LANES) == 4} {
  source flow/top/settings_l4.tcl
}
