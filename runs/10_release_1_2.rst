Release 1.2: clearing the sync error by a status packet, as an ECO on the routed top
====================================================================================

Release 1.2 changes the function for the first time since RTL freeze. A status packet
(``in_kind`` = 3, ``data[0]`` = 1) clears ``err_sync`` without a reset (*Scupper-VPC Interface*,
Packets). The change went into release 1.1's routed top as a functional ECO. The release's RTL,
bench and scripts rebuild the base, and the change is a patch in ``eco/`` that the build applies
to a copy. The partition does not change.

Base and patch
--------------

From a clean checkout of commit af919d8 with an empty build folder, ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` rebuilt both levels and passed the base check: the partition's netlist,
DEF and three timing views and the top's netlist and DEF are byte-identical to release 1.1's
(``eco/base.md5``; ``eco: base checksums`` with no failure). The patched copy synthesized to 28,877
cells. Simulating every cone of the routed base and of the new netlist over 2,048 patterns found
one cone end of 14,771 that differs::

   eco: 1 of 14771 cone ends differ
   eco: changed u_decoder.err_sync$_SDFFE_PP0P_/D takes new eco_net_0
   eco: patch of 6 cells, 1 cone ends and 10 base nets taken over

The stage added the 6 gates next to ``err_sync``'s register with every other cell locked, removed
the 2 gates of the old next-state logic, took 24 fill cells out, rerouted 22 nets and ran its
timing round, which had nothing to repair. The scan chains equal the base's, and ``err_sync``
keeps chain 5, position 444. Excerpts: ``runs/reports/eco_stage.txt``.

================================  ==============  ==============
ECO stage (extracted, top alone)  before          after
================================  ==============  ==============
setup WNS at SS                   +24.8 ps        +24.8 ps
hold WNS at SS                    +25.3 ps        +25.3 ps
setup WNS at FF                   +221.1 ps       +221.1 ps
hold WNS at FF                    +9.0 ps         +9.0 ps
================================  ==============  ==============

These figures come from the stage's own session, with the repair's partition margins off. The
stage took 26 s, and the whole ECO step (copy, synthesis, cone values, patch, stage) 33 s. The
top's full layout flow, from its synthesized netlist to its final database, took 121 s in the
same run, and its sign-off run 37 minutes.

Sign-off
--------

================  =====================  =====================================================
level             verdict                notes
================  =====================  =====================================================
``scupper_part``  SIGNOFF PASS, 29       layout identical to release 1.1's, figures unchanged
``scupper``       SIGNOFF PASS, 31       the ECO's layout, ``frozen`` passing (7 of 7 items)
================  =====================  =====================================================

The frozen check kept ports, pins, pin order, outline, clock tree and placement against the
base's DEF, with the two removed gates (``_55504_``, ``_55505_``) listed by name. Its figures:

=================  ======  ==================================================================
figure             value   note
=================  ======  ==================================================================
cells_added        6       the patch, goal at most 20
cells_removed      2       the old next-state logic of ``err_sync``
cells_resized      0
cells_moved        0       goal 0
nets_rerouted      25      goal at most 60; the stage's own count, by wire length, is 22
=================  ======  ==================================================================

``equiv`` proved the ECO's netlist equal to the new synthesized netlist, and ``rtl`` to the
patched RTL, with the same 396 compare points of the inverse square root lanes left to random
runs as in release 1.1. The bench (the patched copy's twelve runs) passed on the RTL and at gate
level, coverage was 1,250 of 1,250 lines and 604 of 605 branches (the clamp at
``inverse_sqrt.sv:282``, as in release 1.1), and the mutant draw caught 30 of 30, 19 of 20 in
control logic with one proved equivalent. The draw put no mutant into the new logic. Thirteen
mutants of it written by hand were each caught by the ``sync`` or ``restart`` run in a one-off run
that is not kept in ``make ci``.

Timing and power at the top are release 1.1's: setup +33.3 ps at SS, hold +8.7 ps at FF,
221.49 mW, IR drop 1.64% (VDD). The synthesized cell count moves from 29,026 to 28,877 and the
cell area from 7,665.1 to 7,665.5 um2, because ``files.synth`` is now the patched copy's netlist;
``runs/signoff.csv`` carries the new figures.

Own checks on the ECO's layout
------------------------------

Every own check ran on ``build/eco/top`` and passed (``runs/reports/own_checks.txt``): scan shift
through all 8 chains at both levels, flat timing in both modes at both corners (61,118 of 61,118
registers clocked), the bus plan, port clocks and the targets (IR drop 2.127% VDD and 1.807% VSS
summed). The four-state reset check and the 12 egress runs used the patched sources. Flat setup
at SS reads +9.0 ps against +10.7 ps in release 1.1, on the same path from ``out_ready`` to
``u_egress.count[2]`` with the same gates and delays. The port's reference clock arrival moved
from 478.5 to 480.1 ps, and why the sign-off command's SDC helper (``sdc.tcl``, procedure
``at_mean_arrival``) picked another arrival on the ECO's extraction was not traced.

``make handoff`` and ``make handoff-sdc-check`` then ran on the same checkout, from the ECO's
layout in 1,017 s. It collected 30 views, and the top's netlist and GDS in
``build/handoff`` equal the ECO's. All 12 standalone constraint files timed like the flow's
(largest slack difference 0.001 ps)::

   scupper      func  slow       25.952    25.952   0.000    25.253    25.253   0.000     0 PASS
   scupper      func  fast      232.259   232.258   0.000     8.987     8.987   0.000     0 PASS
   handoff: PASS 12 standalone constraint files time like the flow's

The run took 4,484 s. ``.ci/run`` with an empty HOME passed on a fresh clone of the release commit
in 946 s.

Not checked
-----------

The ECO stage tells changed cones by simulated values, so a change that few of the 2,048 patterns
show would be missed by the stage and found only by the ``equiv`` check after layout. The stage
stops on a new or lost register, and registers are matched by their synthesized names, which
carry the cell kind. Its timing round times the functional mode only.
