# Layout tool settings of the top level

# Turn off the repair's buffering against crosstalk, which no sign-off
# limit asks for. On the spine's bus nets over the partitions it added
# 36,000 buffers at the global route and crowded the east column.
set_signoff_parts -noise_cures 0
