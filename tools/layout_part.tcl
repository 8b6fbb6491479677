# Layout tool settings of the partition

# Keep nothing in hand at hold ends that already meet the margin. Without
# this the repair pads every end that meets hold narrowly, which took 795
# delay cells for 7 failing ends at the partition's global route.
set hold_repair_options {-hold_missed_only}
