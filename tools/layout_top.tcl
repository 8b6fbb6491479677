# Layout tool settings of the top level

# Turn off the repair's buffering against crosstalk, which no sign-off
# limit asks for. On the spine's bus nets over the partitions it added
# 36,000 buffers at the global route and crowded the east column.
set_signoff_parts -noise_cures 0

# Keep nothing in hand at hold ends that already meet the margin. Without
# this the repair pads every end that meets hold narrowly, which took 9,437
# delay cells for 408 failing ends at the global route of release 1.4's top.
set hold_repair_options {-hold_missed_only}

