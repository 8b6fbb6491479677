Release 1.4: the four-lane derivative beside the two-lane block
================================================================

Release 1.4 builds the block at four lanes as a second product of the repository, on partition
and top outlines of its own, and keeps the two-lane block buildable and signed off. One flow
serves both: ``LANES=2`` (the default) builds the block in ``build/`` with the configurations
``signoff/scupper_part.toml`` and ``signoff/scupper.toml``, and ``LANES=4`` builds the derivative
in ``build/l4/`` with ``signoff/scupper_l4_part.toml`` and ``signoff/scupper_l4.toml``. Any make
target with the suffix ``-l4`` runs the derivative. The derivative's design descriptions
(``designs/scupper_l4_part.json``, ``designs/scupper_l4.json``) build the same RTL and testbenches
with ``SCUPPER_LANES=4``, with every bench run of the two-lane lists in the same order.

First synthesis at four lanes
-----------------------------

Synthesis of the partition at four lanes, with the two-lane settings, gave these figures against
the two-lane netlist of the same sources. The partition's logic grows by a third, most of it in
the lanes, and the spine barely changes.

==============================  ===============  ===============
figure                          two lanes        four lanes
==============================  ===============  ===============
partition cells                 23,139           30,158
partition registers             6,513            7,670
partition area with macros      6,811.6 um2      7,867.4 um2
synthesis's own slack estimate  -13 ps           -24 ps
spine cells                     25,672           25,720
==============================  ===============  ===============

Trial outline
-------------

Until its outline is frozen, the partition's floorplan takes the width that 53% starting
utilization of the area left by the macros gives for the netlist's cell area
(``part_frozen_width`` 0 in the settings). For the four-lane netlist that was 129.6 x 95.04 um,
with 4,771.5 um2 of cells at the floorplan and 3,170.1 um2 of macros, which starts at 52.16%
(53.12% one width step narrower). Banks, scale memory, pin groups and the free M6 tracks stand as
in the block.

At placement the worst setup slack at SS was -5.3 ps, on the carry chain of ``lane_sum`` into
``accumulator[1]`` bit 35. The paths from the coefficient SRAMs to the multiply and square had
room, because the read data is registered in ``u_item_data`` next to the banks.

=============================================  ====================
path, placed at SS                             worst slack
=============================================  ====================
bank read to ``u_item_data``                   +556.0 ps
``u_item_data`` to the lanes                   +394.5 ps
lane scale to partial product                  +23.6 ps
partial product to the square's product        +16.5 ps
fill meter square                              +16.1 ps
=============================================  ====================

Every path was within 5% of the period (47 ps) at placement, so the RTL was not pipelined
further. Every bus kept latency 1 at all eight placements in the bus plan of the first top
(worst segment +2.3 ps on the partition's side of ``ri`` at ``u_part7``), so no station was
added and the transport constants stay as they are. The block's RTL is unchanged by the
derivative, and its synthesized netlists are identical to release 1.3's.

Frozen outline
--------------

The derivative's outline is frozen at 129.6 x 95.04 um with the trial's cell area
(``part_frozen_width`` 129.600 and ``part_frozen_cell_area`` 4771.538 in
``flow/part/settings_l4.tcl``). The own floorplan check holds it as it holds the block's, at
52.16% and 53.12% one step narrower. The 1,283 pins lie 0.099 um apart on the spine edge. The
routed partition had +26.0 ps of setup at SS and +5.0 ps of hold at FF in the flow's last
report, 37,109 cells, and no router violation.

Top floorplan
-------------

The top keeps the block's floorplan, widened by the partitions. Four mirrored pairs stand on
either side of the 60 um spine strip at a pitch of 133.056 um (129.6 um and a 3.456 um channel),
rows enter at the west end and leave at the east, and the hub and egress station with the three
hub SRAMs sit in the 85 um east column, which starts at 532.224 um. The die is 618.624 x
250.29 um. The bus routes, the pins and the one-in-three free M6 tracks over the partitions are
the block's. Scan chains (8 a level), clock gating and the clock trees are built by the same
scripts, full scan throughout.

.. image:: pictures/l4_top_small.png
   :alt: Routed top of the four-lane derivative in the release 1.4 run

.. image:: pictures/l4_part_routed.png
   :alt: Routed partition of the four-lane derivative in the release 1.4 run

Static IR at the top
--------------------

The first sign-off of the derivative's top passed everything but ``ir``: 2.56% on ``VDD`` at
the east edge's port buffers, against 2.0%. The east column switches more often than in the
block, since a block of rows passes in 1,328 cycles, and the last ``VDD`` bump column stood 44 um
west of the edge. Three bump origins were tried on the block's grid, with these drops.

=====================================  ==========  ==========
first ``VDD`` bump column              ``VDD``     ``VSS``
=====================================  ==========  ==========
x = 25 um (as in the block)            2.56%       not kept
x = 9.312 um, centred on the die       1.89%       2.33%
x = 21.8 um                            2.55%       1.98%
x = 37.2 um                            2.24%       1.82%
=====================================  ==========  ==========

No origin brought both rails under 2.0%, because one rail's bumps always stood back from the
east edge. The cause was the M8 and M9 mesh, which carried the last column's current to the
edge on 1.6 um straps 12.096 um apart. The derivative's mesh has 2.0 um straps, the widest the
grid generator takes on those layers (4.0 um was refused, PDN-0107), on a 6.048 um pitch, and
the bumps stay centred. ``ir`` then passed at 1.63% (``VDD``) and 1.77% (``VSS``). The
derivative's bump list is written by ``flow/bumps.py`` from its own grid (``make bumps-l4``).

Slew at the top's route stage
-----------------------------

The first full sign-off of the derivative's top on the new grid failed ``electrical`` on two
pins.

::

   fail slew/func/SS: 2 pins over; worst u_egress.out_data[148]$_DFF_P_/D 0.3218 ns (at most
   0.32), hold36399/Y 0.3202 ns (at most 0.32)

``hold36399`` is a delay cell of the route stage's hold repair, which judges slew on estimated
wires and put its cell behind the slew repair. The route stage now repairs slew again on what
the hold repair added, with the delay cells free so that one can grow within its kind, and then
repairs hold again at the ends that this left short of the margin. On the derivative this
resized the two cells, and ``electrical``, ``slack`` and ``corners`` passed. On the block it
changed nothing: the routed DEF is the same file.

Function at four lanes
----------------------

Every locked bench run of the two-lane lists passed at four lanes in the sign-off command's
``bench`` check of both levels, 12 runs a level, and ``make egress-l4`` (the FIFO checker in
every top run) and ``make xprop-l4`` passed. No bench run failed, so there was no fault of the
design or of the bench to trace. The top bench reports 4 lanes, a block takes 1,328 cycles, and
``block_cycles_times_lanes`` is 5,312 against the goal of 6,144.

=====================  ==============================  ==============================
figure                 two lanes                       four lanes
=====================  ==============================  ==============================
top line coverage      1,150 of 1,150                  1,148 of 1,148
top branch coverage    506 of 507                      501 of 503
partition lines        360 of 360                      358 of 358
partition branches     150 of 150                      146 of 146
top mutants            30 of 30, 19 of 20 (97 lives)   30 of 30, 20 of 20
partition mutants      29 of 30, 20 of 20              29 of 30, 20 of 20
=====================  ==============================  ==============================

Two branches of the top are not reached at four lanes.

* ``inverse_sqrt.sv:286``, the clamp of ``w_6`` at zero, cannot be reached at either lane count.
  Every input of that stage is a normalized mantissa, and a sweep of all of them with the seed
  table gives at most 0.99998 x 2^32 for the product, below the bias of 3 x 2^32.
* ``packet_decoder.sv:209``, the else branch of ``resend_go``, is a restart row that waits in
  ``RESTART_SEND`` for its bank. At two lanes only ``test=mixed,seed=7`` reaches it, when the
  restart row after block 3 is resent into bank 1 while the passes of the block before still
  hold that bank. At four lanes a pass takes half as long, so the bank is free when the row is
  resent and the branch is not taken. This is a gap in the locked bench's timing, not a fault of
  the design, and it stays listed.

One mutant survives at four lanes, the partition's 31 (``row_intake.sv:61``, ``u_intake.drop``
stuck at 0), which also survives at two lanes. The registered drop marker clears the intake's
row state and the fill meter's stage valids and timer. The bench keeps the input rule that
``ri_drop`` comes at least ``DROP_WAIT`` (24) cycles after the last ``ri_valid``, and by then the
row buffers are written, the fill meter's six stages have drained and its 14-cycle timer has run
out, so every register that the marker clears is already clear and no legal input can show the
mutant. At the top, the two-lane survivor 97 (``pass_engine.sv:222``) is drawn as mutant 98 at
four lanes, and ``test=cases`` catches it. The top's draw set mutant 15 aside and the
partition's 10 and 24, by the sign-off command's rule.

Spine SLVT share
----------------

Release 1.3's spine rose from 14.7% SLVT cells (8,244 of 56,042) to 17.2% (8,846 of 51,292).
Neither synthesis (1,984 SLVT cells in release 1.2, 1,876 in release 1.3) nor the hold repair,
whose delay cells are RVT, accounts for it. The gap opens in the setup repair after the clock
tree, which resizes across the design when a few endpoints fail: there the share went from 14.9%
to 12.5% in release 1.2 and from 12.6% to 15.6% in release 1.3. The SLVT cells that release 1.3
adds by the final stage are the update engine's logic (1,199 to 1,761), the partition merge
chains (953 to 1,217) and the logic facing ports and partition pins (234 to 360). The share also
rises because the count falls by 4,750 cells, almost none of them SLVT, as the clock gates took
3,354 cells out of synthesis and the delay cells need 1,730 fewer hold cells.

The rise lies within the repair's own spread. With only the top's placement seed changed, release
1.2 gave 17.4% and 24.4% and release 1.3 gave 18.5% and 18.0%, so release 1.2's 14.7% was a low
draw. Each release 1.3 change taken back alone left the share between 16.5% and 17.4%, and only
the delay cells moved it by more than a few tenths (0.7 points lower with plain hold buffers,
which add 1,336 non-SLVT cells). The seed spread, up to 24.4%, is the figure to plan with against
the 32% limit. These builds were made at four threads in worktrees of release 1.2 (af919d8) and
release 1.3 (59a687c), and the counts by kind came from a scratch script that is not part of the
project. The partition's fall from 11.1% to 7.9% was not traced.

The derivative's spine was 21.6% SLVT (11,187 of 51,876 cells) on the layouts of commit bc26a60.
In the release run it is 18.9% (11,154 of 59,150), since the hold repair's delay cells are not
SLVT, with the partition at 9.5% and the whole derivative at 11.0%. The block's spine is 14.7%
(8,506 of 58,005) for the same reason.

ECO stage default
-----------------

The ECO stage's default sign-off configuration was ``signoff/scupper.toml``, which freezes
nothing, so a default run would not have judged the ECO against the routed base. ``ECO_CONFIG``
now has no default, and ``make eco-final`` stops before any step unless it names a configuration
that has a ``[frozen]`` table or includes the one that the stage writes
(``flow/eco/frozen_table.py --ready``). The ECO test's configuration names the partition macro
and the bumps, which moved out of the shared top settings. The failing runs and a passing
``make eco-test`` (7 minutes 19 seconds) were seen at commit 4d02679.

Port budgets and the bus plan
-----------------------------

On release 1.3's layouts the bus plan gave the spine +3.7 ps of hold at FF on ``fn_*`` at
``u_part6`` (+8.8 ps on ``pn_*``, +10.2 ps on ``fn_*`` at ``u_part7``), while the port clock
check showed the spine taking 7.6, 2.4 and 0.3 ps more than its share there. The port clock
check was right. The bus plan placed the partition's output hold requirement at the mean clock
arrival of the partition's registers plus the 10 ps hold uncertainty, at the output driver. The
partition is signed off against the register that the sign-off command's constraint helper
picks near that mean, and a ``-min`` budget counts from that register's early arrival, 9.8 ps
before the mean at FF. The split at the driver also charged the 1.5 ps wire from the driver to
the port to the spine.

Both checks now split at the port. The port clock check's partition sessions write the
partition's own time at the first cell behind every bus pin under its own constraints, and the
top sessions and the bus plan compare the flat time at the same cell with it, both counted from
the clock arrival at the instance's ``clk`` pin. The top's tree, with the 22 to 26 ps spread
between its early and late arrival at that pin at FF, then falls on the spine's side. Split
this way, release 1.3's spine took up to 19.0 ps more than its hold share at FF (``fn_*`` at
``u_part6``), and 26.5 ps at SS. ``make checks-port-clocks`` now fails where either side takes
more than its share, and two new fault cases show it (``port_clocks_spine``, the outputs' minimum
raised to 100 ps, and ``port_clocks_share``, the inputs' minimum lowered to -100 ps). The plants
are 100 ps, since the mended spine keeps over 40 ps of hold at the near pairs and a 20 ps plant
passed.

The cause lay in the top's hold repair, which times the partitions through their views and so
sees their real output times rather than their budgets. The repair now keeps 75 ps of hold
uncertainty at the registers that capture the return buses, which covers the partition's largest
own hold margin behind an output (41.7 to 44.3 ps at FF) with room. A first try set it where the
setup repair also saw it. That repair also mends hold, and it put 270 delay chains after the OR
merge in the block and 207 in the derivative, where every placement pays for them, and the
derivative's route-stage setup fell to -9.6 ps. The margin is now set by the hold repair alone,
with the merge's nets that carry more than one partition held as they are, so that a near pair's
delay goes on its own branch. No delay cell then stands on a shared merge net.

=====================================  ================  ================
spine's hold share at FF (ps)          block             derivative
=====================================  ================  ================
``ro_*`` at ``u_part6`` / ``u_part7``  +46.8 / +41.8     +45.3 / +44.0
``pn_*`` at ``u_part6`` / ``u_part7``  +57.4 / +60.9     +65.5 / +55.9
``fn_*`` at ``u_part6`` / ``u_part7``  +50.4 / +53.7     +49.5 / +46.3
worst spine share, setup at SS         +13.1 (``fn_*``,  +14.4 (``fn_*``,
                                       ``u_part1``)      ``u_part1``)
worst spine share, hold at FF          +10.0 (``ri_*``,  +10.5 (``ri_*``,
                                       ``u_part3``)      ``u_part1``)
=====================================  ================  ================

These figures come from both tops built at 8 threads on the sources of commit 488be04, before
they were committed, with the own checks at 4 threads (23 and 27 minutes), and the bus plan
and the port clock check agree to 0.1 ps. The cost is about 6,700 more delay cells a top (12,802
to 19,526 in the block, 12,176 to 19,370 in the derivative), since 75 ps is more than most
return pins need. A margin for each bus or pin would need far fewer and was not tried.

The derivative's partition was built and signed off with the block's budgets. On its layouts the
broadcasts reached the far pairs' pins up to 587 ps after the partition's mean clock arrival and
the returns needed up to 632 ps, more than 50 ps inside the block's 650 and 690 ps, so the
derivative's own constraints (``constraints/scupper_l4_part_func.sdc``) keep those numbers. Built
with them, its partition's DEF, netlist, parasitics, abstract and views are the same files as
before.

Records and checks before the release
-------------------------------------

The tops were built again at 8 threads on commit 488be04, with the same DEFs as the builds that
gave the figures above, and signed off with ``--record``. Both runs failed only ``levels``: the
partitions' GDS files had been streamed again since their last sign-off runs (the DEFs were the
same, but a GDS carries its write date), so no run of their own had judged those files, and the
tops' ``power_mw`` then left the partitions out (28.50 and 35.81 mW). Both partitions were signed
off again (SIGNOFF PASS, the block's with ``--record`` and unchanged figures, the derivative's
record check passing), and ``--record --only power,levels`` renewed the tops' power with the
partitions counted: 194.0 mW for the block and 223.19 mW for the derivative. ``eco/base.md5`` was
renewed from the block's layouts, and ``make eco-test`` (33.6 minutes beside the sign-off runs)
and ``make faults`` (39 cases passed, none failed, 36.9 minutes) passed on them.

=======================  ============  ============  ============  ============
figure                   block, 1.3    block, 1.4    derivative,   derivative,
                                                     bc26a60       1.4
=======================  ============  ============  ============  ============
setup slack at SS        +50.4 ps      +38.4 ps      +24.2 ps      +32.2 ps
hold slack at FF         +9.1 ps       +8.8 ps       +7.0 ps       +9.2 ps
spine cell area          6,939.6 um2   7,423.7 um2   7,048.0 um2   7,548.9 um2
placed cells at the top  51,292        58,005        51,876        59,150
wire length              1.218 m       1.226 m       1.305 m       1.313 m
top power                193.92 mW     194.00 mW     223.03 mW     223.19 mW
static IR, VDD / VSS     1.59 / 1.22%  1.59 / 1.24%  1.63 / 1.77%  1.71 / 1.80%
=======================  ============  ============  ============  ============

The block's top lost 12 ps of setup at SS with the return hold margin. Release 1.3's top was built
again at 8 threads in a worktree of commit 59a687c (its routed DEF matches the md5 in that commit's
``eco/base.md5``) and compared with the release 1.4 run's top. Both have the same legalized
placement and the same clock tree (the same ``3_2_legal.def`` and the same tree report before
repair). The worst path at sign-off is now in the hub's update engine
(``u_hub.u_engine.g_lane[0].u_root.seed_6[3]`` to ``refine_low_7[25]``, +38.4 ps), among the
engine's ``out_step`` to ``partial_high`` paths that led release 1.3's route-stage report. On the
same path in both route-stage reports (``out_step[2]`` to ``partial_high[16]``, 48.4 ps in release
1.3 and 35.6 ps now) the cells are the same and the clock arrivals within 0.4 ps, but two cells are
a size smaller: ``_38978_`` is ``AND3x2`` instead of ``AND3x4`` (8.4 ps more) and ``_39350_`` is
``XOR2x1`` instead of ``XOR2x2`` (a slower edge, 3.6 ps more setup time). The setup repair sized
these paths up less than it did in release 1.3. Why its choices differ was not traced further, and
the 12 ps, on paths that pass, were not recovered.

The derivative's top gained 8 ps between the layouts of commit bc26a60 and commit 488be04; the
earlier layout was not kept, so that gain was not traced. The block's partition and the
derivative's partition are unchanged.

Release runs
------------

Release 1.4 is commit 548f3e6. It was cloned into an empty folder beside the working tree, with
``build`` linked to an empty folder, and both products were built and signed off from there at 8
threads, side by side::

   make signoff THREADS=8 SIGNOFF_FLAGS=--release
   make signoff-l4 THREADS=8 SIGNOFF_FLAGS=--release

Each then ran its hand-off (``make handoff handoff-sdc-check`` and ``make handoff-l4
handoff-sdc-check-l4``, 8 threads). The console lines of the four sign-off runs are in
``runs/reports/*_signoff_1_4.txt``, the own checks in ``runs/reports/own_checks_1_4.txt`` and
``runs/reports/own_checks_1_4_l4.txt``, and the power by kind and unit in
``runs/reports/power_1_4_*.txt``.

::

   SIGNOFF PASS scupper_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scupper: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS scupper_l4_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scupper_l4: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   checks: PASS every project check on the routed top with extracted parasitics   (both)

The lock, goals and record checks passed at all four levels, and the four-state reset check and the
egress runs passed for both products. ``make signoff`` took 2 hours 12 minutes and ``make
signoff-l4`` 2 hours 29 minutes, the two running together on 15 cores, at times beside a rebuild of
release 1.3's top. Each hand-off wrote 30 views (GDS, LEF, netlist, SPEF, Liberty at three corners
and standalone SDC of both levels) and timed the 12 standalone constraint files like the flow's
(PASS), in 22 minutes for the block and 23 for the derivative.

=============================  ===========================  ===========================
figure at the release run      block                        derivative
=============================  ===========================  ===========================
partition setup / hold         +35.2 / +5.8 ps              +30.5 / +4.8 ps
top setup / hold               +38.4 / +8.8 ps              +32.2 / +9.2 ps
flat setup / hold              +32.9 / +7.2 ps              +22.4 / +5.0 ps
worst bus segment setup        +13.1 ps (``fn``, spine,     +10.3 ps (``ri``, partition,
                               ``u_part1``)                 ``u_part7``)
worst bus segment hold         +10.0 ps (``ri``, spine,     +10.5 ps (``ri``, spine,
                               ``u_part3``)                 ``u_part1``)
power, partition / top         20.69 / 194.00 mW            23.42 / 223.19 mW
spine's own cells              24.00 mW                     31.31 mW
static IR at the top           1.59% VDD, 1.24% VSS         1.71% VDD, 1.80% VSS
IR sum, worse rail             2.08% (VDD)                  2.28% (VSS)
SLVT partition / spine / all   7.9 / 14.7 / 9.3%            9.5 / 18.9 / 11.0%
cells placed, partition / top  29,058 / 58,005              37,109 / 59,150
=============================  ===========================  ===========================

The derivative's spine draws 7.3 mW more than the block's on its workload, most of it in the
repair buffers (6.25 against 3.43 mW) and the data path (4.61 against 3.11 mW), because a block
of rows passes in 1,328 cycles instead of 2,104 and the spine's logic switches more often. Its
worst static drop lies at the ``out_*`` port buffers on the east edge (618.4, 156.1 um) on both
rails.

The block's files in the release clone match ``eco/base.md5`` (``md5sum -c``), so ``make faults``
and ``make eco-test`` ran on the same layouts before the release (section Records and checks before
the release). They were not repeated in the release clone. No ECO base is kept for the derivative.

After the release, ``make top-final`` in an empty build folder stopped at the top's floorplan,
which reads the partition's fast timing view without naming it as a prerequisite (release 1.3
had the same fault, and ``make signoff`` builds the views first). Commit 794b8eb names it. Built
from an empty folder at 8 threads, the partition's and the top's DEFs are the release files. A
clean clone of that commit passed ``.ci/run`` with an empty ``HOME`` in 16 minutes 18 seconds.
