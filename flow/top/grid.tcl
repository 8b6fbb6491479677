# Top level power grid

source flow/top/setup.tcl
load_stage 2_1_floorplan

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 and straps on M5 and M6 feed the spine's rows. M7 runs
# over the whole die to meet the partitions' M6 pins, and M8 and M9 carry
# the mesh. M6 straps stay in the spine strip and column, where the
# partitions' obstructions cut them.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $top_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $top_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $top_m5_width -spacing $top_m5_spacing \
  -pitch $top_m5_pitch -offset $top_m5_offset
add_pdn_stripe -grid core -layer M6 -width $top_m6_width -spacing $top_m6_spacing \
  -pitch $top_m6_pitch -offset $top_m6_offset
add_pdn_stripe -grid core -layer M7 -width $top_m7_width -spacing $top_m7_spacing \
  -pitch $top_m7_pitch -offset $top_m7_offset
add_pdn_stripe -grid core -layer M8 -width $top_m8_width -spacing $top_m8_spacing \
  -pitch $top_m8_pitch -offset $top_m8_offset
add_pdn_stripe -grid core -layer M9 -width $top_m9_width -spacing $top_m9_spacing \
  -pitch $top_m9_pitch -offset $top_m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default M6 to M7 and M8 to M9 via arrays stand closer than the cut
# spacing rules allow, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $top_m67_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $top_m89_cut_pitch

# Join the partitions' M6 pins to the M7 straps above them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $top_part_master \
  -orient {R0 MX} -halo "$top_macro_halo_x $top_macro_halo_y $top_macro_halo_x $top_macro_halo_y"
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $top_m67_cut_pitch

# Cross the memories' M4 pins with dense M5 straps of their own, joined
# to the core grid's M6 above.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells [list $top_norm_master $top_scale_master $top_mask_master] -orient {R0} \
  -halo "$top_macro_halo_x $top_macro_halo_y $top_macro_halo_x $top_macro_halo_y"
add_pdn_stripe -grid memories -layer M5 -width $top_memory_m5_width -spacing $top_memory_m5_spacing \
  -pitch $top_memory_m5_pitch -offset $top_memory_m5_offset
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# Fail on an unconnected supply.
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_2_grid
