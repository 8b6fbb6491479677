Top placement and the merge chains
==================================

The top was placed with the eight partitions as macros from their placed
abstract (4 lanes, 138.24 x 95.04 um at that time), on ideal clocks at 941 ps.

The first placement missed by 232 ps. The worst paths ran from the partitions
at pairs 2 and 3 into the hub and the egress station through long buffer
chains, and the global-route probe showed 45,614 crowded gcell edges in the
spine strip. Synthesis had built each 8-way OR merge of the return buses as a
balanced tree, so the return buses of all pairs ran side by side through the
strip to the east column.

Fix
---

The merge stage rebuilds 657 merges (egress rows, pass and fill powers) as
west-to-east chains with one gate per pair, so each segment carries one bus.
The egress station's registers are held in the east column by a region, and
setup repair runs in the legalization stage. An equivalence check of the
placed netlist against the RTL, with partitions and memories compared at their
pins, passed, and failed on a copy with one merge gate broken.

=============================  ==========  =========
Figure                         First run   After fix
=============================  ==========  =========
WNS                            -232 ps     +27.1 ps
TNS                            n/a         0
Crowded gcell edges (probe)    45,614      2,347
Ingress to far pair            n/a         +131 ps
Egress merge                   n/a         +98 ps
Powers to the hub              n/a         +144 ps
=============================  ==========  =========

The worst remaining paths are inside the update engine's inverse square
root lanes, about 20 logic levels in one stage, which meet.

Not checked here: the clock tree, routing and IR drop. The partition view was
the placed one with ideal clocks, so the figures are estimates.
