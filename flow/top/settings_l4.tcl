# Top level layout settings of the four-lane derivative, over the common ones

# power grid
# The east column's port buffers and egress registers switch half again as
# often as at two lanes, and with M8 and M9 straps of 1.6 um on a 12.096 um
# pitch the output buffers at the east edge dropped 2.2 to 2.6% on the rail
# whose bumps lay 31 to 47 um west of them. Straps of 2.0 um, the layers'
# widest, on half the pitch carry the current from the last bump column to
# the edge. M8 and M9 carry no signals.
set top_m8_width 2.0
set top_m8_spacing 1.024
set top_m8_pitch 6.048
set top_m9_width 2.0
set top_m9_spacing 1.024
set top_m9_pitch 6.048
