Partition clock tree, routing and first sign-off
================================================

The 2-lane partition was taken from its placed database through the clock
tree, global and detailed routing to a GDS, and the sign-off command was run
on it (commit 1ceb54e, outline 114.048 x 95.04 um).

First sign-off
--------------

The first run failed on the layout in one place. ``electrical`` reported::

   fail port_buffers: 7 ports meet logic with no buffer or pad between:
   ri_drop, ri_valid, sb_valid, scan_out[2], scan_out[4] and 2 more

The clock-tree stage now starts with a buffer on every port (613 inputs and
668 outputs). The bench, gate-level and power checks could not build,
because the configuration gave no model for the spine's two SRAMs, which the
bench needs when it tests the partition where it stands. Both entries were
added.

A run with those entries showed a static drop of 8.47% on VSS (59 mV at
111.5, 0 um), against the partition's share of 1.0%. The ground rail along the
spine edge had a single via stack among the dense pins. The core now starts
one row above the die edge, and the drop is 0.49%.

Clock tree
----------

Hanging the SRAM clock pins straight on tree nets pushed the register skew to
64 to 75 ps. Each memory now gets its own buffer, fed from the tree net whose
arrival lands nearest 60 ps before the register mean, and the skew is 8 to
22 ps. The banks end up only 27 ps early at SS after routing, because the wire
from the root to the flanks is long.

=========================  ============  ==========  ========  ==========
Stage                      Setup at SS   Hold at FF  Skew SS   Cells
=========================  ============  ==========  ========  ==========
Tree, before repair        -34 ps        -73 ps      64 ps     n/a
``4_1_cts``                +27.1 ps      +5.5 ps     22.1 ps   33,014
``5_1_grt``                +20.2 ps      +6.5 ps     22.0 ps   33,407
``5_2_route``, extracted   +21.8 ps      +5.9 ps     17.8 ps   33,407
=========================  ============  ==========  ========  ==========

Global routing left no overflow against real tracks, and detailed routing
ended with no violation after 4 iterations (176,054 um of wire, M6 on top).
No M6 signal shape comes within a spacing of the tracks left to the top.

Sign-off figures
----------------

=========================  ===================
Figure                     Value
=========================  ===================
Setup slack SS, TT, FF     +25.3, +131.2, +162.6 ps
Hold slack FF, TT, SS      +5.7, +11.3, +21.2 ps
Clock skew, port skew      17.1 ps, 7.1 ps
Clock latency, slew (TT)   174 ps, 28 ps
Router violations          0
Static IR drop             0.49%
Power (workload)           23.9 mW
Utilization                76.7%
Placed cells               33,407 (SLVT 6.5%)
=========================  ===================

The verdict was still a failure on two items. ``gatesim`` failed at time 0 on
every run, because RTL assertions in the spine fired on the random start state
before the reset reached them. ``record`` had no row in ``runs/signoff.csv``.
The assertions are now armed only after four reset cycles in a row.

The hold repair added 3,919 buffers (11.7% of the cells). About 1,940 end on
scan inputs of neighbouring flops and about 570 start at input ports, whose
minimum budget is 0 against the mean clock arrival.
