Release 1.3: power recovery on a full run from one source tree
==============================================================

Release 1.3 takes release 1.2's status packet into ``rtl/``, ``model/`` and ``tb/``, so that each
level has one sign-off configuration on one set of sources, and builds both levels with the whole
flow. It is the block's first power recovery. The targets were 21.3 mW for a partition and
24.4 mW for the spine's own cells, 10% below release 1.2, which bring the top to at most 199.3 mW,
each on its unchanged workload, with every other target held as in release 1.2.

Power before
------------

The sign-off runs of release 1.2's layouts (the partition rebuilt from commit 2843ecd, identical
to release 1.2's, and release 1.2's ECO top) gave this breakdown, grouped by
``flow/power_groups.py`` from the power check's ``power/instances.tsv``
(``runs/reports/power_1_2_partition.txt``, ``runs/reports/power_1_2_top.txt``). Figures in mW.
The sign-off command counts the top's ``power_mw`` as the hub's fixed SRAM figures (4.5 mW),
each partition at its own run's ``power_mw``, and the spine's own cells, so the top's instance
list holds only the last part.

=====================  =========  ==========  ================================================
kind                   partition  spine       note
=====================  =========  ==========  ================================================
SRAM, Liberty          9.10       9.09        clock pin power in every cycle, fixed
SRAM, fixed figures    5.00       (4.5)       the requirements' figures, not recovered
flops                  5.65       6.68        6,513 and 8,987 flops, nearly all clock pin power
clock tree buffers     1.98       3.13        281 and 907 buffers
clock gates            0.02       0.02        9 and 13 gates
hold buffers           0.24       0.95        4,182 and 14,588 buffers
repair buffers         0.22       3.77        spine buses across the die, mostly wire switching
port buffers           0.14       0.47
data path logic        1.35       3.32
total                  23.70      27.42       top ``power_mw`` 221.49
internal               15.26      18.22
switching              2.99       8.66
leakage                0.45       0.53
=====================  =========  ==========  ================================================

Leakage is 2% of the total at the typical corner, so threshold swaps promise little. The flops
draw most of what can be recovered. In the partition, ``u_lanes`` held 1,463 registers with
enables (2.5 mW) that load in 67 to 90% of the workload's cycles, and ``u_meter`` 1,205 such
registers (1.8 mW) that load in 11% of them. In the spine, ``u_hub.u_engine`` held 2,039 such
registers (3.0 mW) whose valid bits are set in 47% of the cycles. Synthesis builds a register
with an enable as a flop clocked in every cycle behind a hold multiplexer, so each drew about
1.4 uW whether it loaded or not. Only 9 and 13 clock gates existed.

Plan
----

====  =======================================  =========  ===================
step  group and reason                         level      gain expected
====  =======================================  =========  ===================
1     flops that hold their value: clock-gate  partition  1.6 (meter), 0.5
      the wide data registers with enables                (lanes), 0.3 (tree)
2     the same for the update engine, the      spine      1.6 (engine), 0.3
      norm capture and the write queue                    (queue), 0.3 (tree)
3     hold buffers: repair hold with the       both       0.15 and 0.55
      kit's delay cells
4     clock tree leaves: the top's sink        spine      0.5
      clusters are driven by BUFx12f
====  =======================================  =========  ===================

Steps 1 and 2 change the RTL (*Scupper-VPC Design Review*, findings 19 and 20). Step 4 was added
after the first full run, which left the spine 0.02 mW over its target. These were measured and
not taken:

- All 6,513 partition flops as RVT instead of LVT: at most 0.31 mW by the estimate at
  ``4_1_cts``, and slower flops on every register path.
- No BUFx12f anywhere in the top's tree: 0.71 mW less by the estimate, but insertion rose from
  447.6 to 493.0 ps and register skew at SS from 57.8 to 76.2 ps.
- The SRAMs' Liberty views charge the clock pin in every cycle whatever ``ce_in`` holds (9.1 mW a
  level). Gating the memory clocks was left alone, because the SRAMs' power is taken as fixed.
- The egress station's ``row_data`` (512 flops, 0.75 mW) loads in every cycle. Its enable would
  be the OR of the eight partitions' ``ro_valid``, which arrives last in the cycle, on the return
  buses whose setup is the tightest at the top.

Changes and gains
-----------------

Changes 3 and 4 were judged with the layout tool's estimate (``make part-power``,
``make top-power``) before sign-off's ``power`` check confirmed them. Changes 1 and 2 were built
while the estimate was being written, so sign-off's ``power`` check on their routed layouts
judged them directly. Figures in mW; sign-off figures of the spine are its
own cells, the top's ``--only power`` figure less 4.5 mW.

===  ==========================================  ===============================  =========
no.  change                                      measured by                      gain
===  ==========================================  ===============================  =========
1    partition: 65 clock gates for 2,813         sign-off, 23.70 to 20.86         -2.84
     registers in the fill meter, the squares,
     the lanes, the multipliers, the lane array
     and the pass engine (74 gates in all)
2    spine: 50 clock gates for 2,401 registers   sign-off, 27.50 to 24.47 on a    -3.03
     in the update engine, the inverse square    fresh build of the same sources
     root lanes, the norm capture and the
     write queue (63 gates in all)
3    hold repair with the delay cells            estimate at ``6_final``: -0.20   -0.17 and
     HB1xp67 to HB4xp67                          and -0.55; sign-off: 20.86 to    -0.05
                                                 20.69 and 24.47 to 24.42 (first
                                                 full run)
4    top tree: sink clusters driven by BUFx4     estimate at ``4_1_cts``: 34.84   -0.50
     and BUFx8, BUFx12f kept for the trunk;      to 34.35; sign-off: 24.42 to
     memories hung only on branches free of      23.92
     clock gates
===  ==========================================  ===============================  =========

Of change 1, the registers first planned (fill meter, squares, lanes, multipliers, lane array)
gave 21.46 mW, the output words ``fn_data`` and ``pn_data`` 21.26, and the pass engine's scale
words 20.86. Change 3 took the spine's hold buffers from 0.82 to 0.35 mW, but the first full
run's top tree, built against the gated partition's timing views, came out 0.52 mW above the one
of change 2's run (1,043 buffers with 330 BUFx12f, against 955), which took the rest. Change 4
brought the top's tree to 1,151 buffers with 102 BUFx12f, 2.68 mW, and register skew at SS at
the tree stage from 57.8 to 40.2 ps.

Change 4 also mends a hazard of the gating. The tree stages hang each memory on the tree net
whose arrival suits it, and after the gating the candidates included branches behind clock gates.
One trial of change 4 hung ``u_hub.u_mask.u_macro`` behind a gate (its estimated power fell by
2.2 mW, which gave it away). Both levels now take only buffers that reach the clock port through
buffers alone. The partition's layout is byte-identical with and without it.

Power after
-----------

From the recorded run (below), grouped as above (``runs/reports/power_1_3_partition.txt``,
``runs/reports/power_1_3_top.txt``). Figures in mW.

=====================  ==============  ===============
kind                   partition       spine
=====================  ==============  ===============
SRAM, Liberty          9.10            9.07
SRAM, fixed figures    5.00            (4.5)
flops                  3.41            4.54
clock tree buffers     1.32            2.68
clock gates            0.31            0.17
hold buffers           0.08            0.36
repair buffers         0.24            3.46
port buffers           0.11            0.51
data path logic        1.13            3.13
total                  20.69 (-12.7%)  23.92 (-12.8%)
internal               12.86           15.62
switching              2.40            7.77
leakage                0.43            0.53
=====================  ==============  ===============

The top's ``power_mw`` is 4.5 + 8 x 20.687 + 23.921 = 193.92 mW, 12.4% below release 1.2's
221.49 mW. By unit, the fill meter's flops fell from 1.79 to 0.35 mW, the lanes' from 2.53 to
1.89, and the hub's from 4.16 to 2.08.

Runs
----

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran twice in the working tree, each from an
empty build folder:

=======  =======  ======================================================  ===========
commit   changes  result                                                  time
=======  =======  ======================================================  ===========
e0dd979  1 to 3   SIGNOFF PASS at both levels, spine 24.42 mW; own check  57 min 43 s
                  ``part_utilization`` failed (below)
4d0c964  1 to 4   SIGNOFF PASS at both levels; every own check, the       62 min 54 s
                  four-state check and the egress runs passed;
                  ``runs/signoff.csv`` written
=======  =======  ======================================================  ===========

The own check ``part_utilization`` required that the partition's outline hold the synthesized
cells at 53% or less and that one width step less would not. The gating took the cell area from
4,031 to 3,716 um2, so the frozen outline now starts at 48.45% and one step less at 49.51%. The
outline is frozen at RTL freeze and is a locked goal, so the check now judges the outline with
the cells of release 1.2, the last netlist before the recovery (52.57%, and 53.72% one step
narrower), and requires that a later netlist still fit it at 53% or less. Run by hand on copies
of the figures, it failed on a floorplan with 4,200 um2 of cells (54.77%) and on an outline one
step wider (the release 1.2 cells at 51.46% and 52.57%).

Release run
-----------

A first release run from a clean checkout of commit 1dd13e0 was stopped: ``make faults`` showed
that the flow's floorplan check (``make part-check``, part of ``make ci``) still held the
partition outline to the current netlist, the rule that ``part_utilization`` had just dropped.
Commit 59a687c gives both checks the same rule from one setting (``part_frozen_cell_area``);
the check passes on the new floorplan and was seen to fail with a frozen cell area of 4,200 um2.

From a clean checkout of commit 59a687c with an empty build folder,
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` exited 0 in 70 min 34 s:

================  =====================  =====================================================
level             verdict                notes
================  =====================  =====================================================
``scupper_part``  SIGNOFF PASS, 29       lock, goals (outline, power 20.69 mW) and record pass
``scupper``       SIGNOFF PASS, 30       lock, goals (throughput, power 193.92 mW), levels and
                                         record pass
================  =====================  =====================================================

Every own check passed on the same layouts: scan shift through the 8 chains of both levels, flat
timing in both modes at both corners, the bus plan, the port clocks, and the targets. The
four-state reset check and the 12 egress runs passed too (``runs/reports/own_checks_1_3.txt``,
``runs/reports/scupper_part_signoff_1_3.txt``, ``runs/reports/scupper_signoff_1_3.txt``). The
top's DEF is byte-identical to the recorded run's, and so are the partition's netlist, DEF,
abstract and views, which ``eco/base.md5`` records.

On the same checkout, ``make handoff handoff-sdc-check THREADS=8`` built every hand-off view from
the new layouts and checked the standalone constraints in 15 min 3 s: 30 views in
``build/handoff`` (the top's GDS equals ``build/top/6_final.gds``), and all 12 standalone SDC
files PASS against the flow's constraints, with slack differences of 0.001 ps at most.

``.ci/run`` with an empty ``HOME`` passed on a fresh clone of commit 59a687c in 12 min 43 s
(``ci: every check passed``).

Targets before and after
------------------------

Release 1.2's figures come from its release run (``runs/10_release_1_2.rst``), release 1.3's
from the release run above (identical to the recorded run at commit 4d0c964).

==========================  ==================================  ==================================
target                      release 1.2                         release 1.3
==========================  ==================================  ==================================
partition power             23.70 mW                            20.69 mW (goal 21.3)
top power                   221.49 mW                           193.92 mW (goal 199.3)
spine's own cells           27.42 mW                            23.92 mW (target 24.4)
setup at SS                 partition +24.3, top +33.3,         partition +35.2, top +50.4,
                            flat +9.0 ps                        flat +30.2 ps
hold at FF                  partition +5.2, top +8.7,           partition +5.8, top +9.1,
                            flat +5.8 ps                        flat +7.2 ps
scan shift, flat            setup +4,107.5, hold +5.8 ps        setup +3,659.4, hold +7.2 ps
``scan_en`` window          setup +4,107.5, hold +989.8 ps      setup +3,659.4, hold +986.8 ps
scan chains                 814 or 815 a partition chain,       814 or 815 a partition chain,
                            7,635 or 7,644 a top chain          7,634 to 7,643 a top chain
worst bus segment           +12.0 ps                            +3.7 ps (``fn`` hold, ``u_part6``)
transport latency           1 cycle, equal at all eight         1 cycle, equal at all eight
partition outline           114.048 x 95.04 um, 52.6%           the same, 48.5% (52.6% with
                                                                release 1.2's cells)
top outline                 556.416 x 250.29 um                 556.416 x 250.29 um
channels                    3.456 um                            3.456 um
SLVT share                  partition 11.1%, spine 14.7%,       partition 7.9%, spine 17.2%,
                            all 11.7%                           all 9.6%
static IR, VDD              0.485% + 1.641% = 2.126%            0.485% + 1.594% = 2.079%
static IR, VSS              0.475% + 1.336% = 1.811%            0.475% + 1.221% = 1.696%
block_cycles x lanes        4,208 and 5,312                     4,208 and 5,312
synthesized cells           partition 26,549, spine 28,877      partition 23,136, spine 25,672
cell area                   partition 5,087, spine 7,665 um2    partition 4,646, spine 6,940 um2
coverage, lines, branches   partition 430/430, 202/202;         partition 360/360, 150/150;
                            top 1,250/1,250, 604/605            top 1,150/1,150, 506/507
mutants, all and control    partition 28/30, 20/20;             partition 29/30, 20/20;
                            top 30/30, 19/20                    top 30/30, 19/20
DRC, LVS                    pass at both levels                 pass at both levels
==========================  ==================================  ==================================

The spine's SLVT share rose from 14.7% to 17.2%, and the cause was not traced. The worst bus segment is the fill power bus's hold from the far pair's partition pins into
the spine (+3.7 ps at ``u_part6``, +10.2 ps at ``u_part7``). Every other bus segment kept +8.8 ps
or more.

ECO stage on the release 1.3 base
---------------------------------

``eco/base.md5`` was renewed from the recorded run's layouts (``make eco-base-sums``), and
``make eco-test THREADS=4`` then took the test patch ``tests/cases/eco_status_raise.patch`` (a
status packet with ``data[1]`` set raises ``err_sync``) through the whole stage on that base, in
``build/eco_test``, in 5 min 4 s::

   eco: 1 of 14819 cone ends differ
   eco: patch of 4 cells, 1 cone ends and 13 base nets taken over
   eco: equivalence took 27 s, exit status 0
   eco: router violations 0 after routing 19 nets
   eco: added 4, removed 4, resized 0, moved 0 cells, rerouted 19 nets
   chains: PASS all 8 chains equal to the base

=================================  ===============================================
figure                             test patch on the release 1.3 base
=================================  ===============================================
cone ends changed                  1 of 14,819 (``u_decoder.err_sync``, D pin)
cells added, removed               4, 4
cells resized, moved               0, 0
fill cells taken out               17
nets rerouted (stage, sign-off)    19, 23
setup slack at SS, before, after   +43.8 ps, +43.8 ps
hold slack at FF, before, after    +8.9 ps, +8.9 ps
equivalence before layout          equal, 27 s
stage run time (layout steps)      34 s
sign-off ``equiv``, ``frozen``     PASS (53 s), PASS, 7 of 7 items (161 s)
=================================  ===============================================

The slack figures are the stage's own, on the top alone. ``err_sync`` keeps chain 4, position
694. The sign-off run (``tests/cases/eco_status_raise.toml``, ``--only equiv,frozen``) ended
SIGNOFF PARTIAL, as a run of two checks does. The stage and its sign-off run are outside
``make signoff``.

Not run or not checked
----------------------

- The old RTL was proved equal to the new netlists at each level in sessions of the equivalence
  checker outside the project: register names changed with the gating, so the registers of one
  side were renamed by a script that is not kept. In the project, the sign-off ``equiv`` and
  ``rtl`` checks and the flow's equivalence targets prove each netlist against the new RTL.
- Change 4 went straight from the estimate to the second full run. No separate top sign-off run
  judged it first.
- The two full runs built the top's tree from the same sources with different results (0.52 mW
  apart) once the partition's views changed, so about half a milliwatt of the spine's figure is
  the tree builder's spread.
- The spine's SLVT share rose from 14.7% to 17.2%, and the cause was not traced.
- At FF the port clock check shows the spine taking more than the partition's hold budget on the
  power buses of the near pair: 7.6 ps on ``fn_*`` and 2.4 ps on ``pn_*`` at ``u_part6``, 0.3 ps
  on ``fn_*`` at ``u_part7``. The check reports these margins and does not judge them. The whole
  paths keep +3.7, +8.8 and +10.2 ps in the bus plan, which does judge them. The same table of
  release 1.2 was not compared.
- The estimate overstates data path logic about twofold (run record 11), so it judged only the
  clock and hold changes. Sign-off gave every recorded figure.
- ``make faults THREADS=4`` ran three times on the recorded run's layouts. The first showed the
  floorplan check's old outline rule (``part_good``), which commit 59a687c mended. The second
  failed only its own guard, because the changed setting made the flow rebuild the partition
  during the run, with identical content. After ``make all`` had brought the build up to date,
  the third passed every case (37 passed, 0 failed, in 22 minutes), the ECO stage's
  equivalence and chain cases included.
- No layout exists at four lanes. ``make lanes`` passed at commit 70b741f (three runs of each
  testbench, ``block_cycles`` 1,328).
