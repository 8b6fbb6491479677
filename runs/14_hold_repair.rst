Release 1.5: hold repair at its cause
=====================================

Release 1.4 met every target, but its hold repair had grown to a third of the spine's cells:
19,589 delay cells at the block's top and 3,330 in each partition, about 46,000 over the block.
This record traces those cells by class on release 1.4's layouts and then follows each change
with the same table.

The trace
---------

``make hold-trace-part`` and ``make hold-trace-top`` (``-l4`` for the derivative) write the
table of a level to ``hold_trace_part.txt`` and ``hold_trace_top.txt`` in the variant's checks
folder. The cells are the hold repair's own instances (``hold*``) in the final database, each
counted in the class of the endpoints that its output reaches through buffers and other delay
cells. Cells whose endpoints fall in more than one class are counted as shared. The slack before
repair is each class's worst hold slack on the tree stage's database before any repair
(``4_0_tree.odb``), timed as that stage times it, in the functional mode with wires estimated
from placement.

Release 1.4 before any change
-----------------------------

The tables below come from the release 1.4 layouts of commit 548f3e6, rebuilt to
``4_0_tree.odb`` at 8 threads. The rebuilt ``4_1_cts`` databases are identical to the release's.
Slack is in ps, FF at the fast corner and SS at the slow one, and "below 0" counts endpoints.

Block partition, 3,330 cells, 206.5 um2:

=================================  =====  ========  ==========  ========  ==========  ========
class                              cells  area um2  FF below 0  FF worst  SS below 0  SS worst
=================================  =====  ========  ==========  ========  ==========  ========
scan shift, across clock leaves    2,572  151.1     123         -12.2     0           +2.0
scan shift, same leaf and ports    9      0.7       8           -23.7     8           -36.4
input ports (``ri`` 565)           639    48.4      608         -24.5     605         -35.9
memory inputs                      34     2.0       0           +1.8      0           +47.1
other functional                   75     4.4       0           +2.0      0           +23.3
shared                             1      0.1
=================================  =====  ========  ==========  ========  ==========  ========

Block top, 19,589 cells, 1,307.1 um2:

=================================  =====  ========  ==========  ========  ==========  ========
class                              cells  area um2  FF below 0  FF worst  SS below 0  SS worst
=================================  =====  ========  ==========  ========  ==========  ========
scan shift, across clock leaves    8,576  563.1     1,901       -30.1     295         -27.3
scan shift, same leaf              425    35.8      0           +11.0     0           +33.9
scan shift, top to partition       19     1.4       0           +5.7      0           +25.7
return buses (``u_part6``, 7)      5,674  389.8     0           +20.0     0           +58.3
broadcasts (``ri``)                158    9.2       0           +38.1     0           +100.7
top inputs (``in_data``)           1,541  114.7     563         -36.1     560         -53.2
other functional                   2,823  170.7     233         -10.5     8           -9.7
shared (most functional and scan)  373    22.5
=================================  =====  ========  ==========  ========  ==========  ========

Derivative partition, 4,071 cells, 263.3 um2:

=================================  =====  ========  ==========  ========  ==========  ========
class                              cells  area um2  FF below 0  FF worst  SS below 0  SS worst
=================================  =====  ========  ==========  ========  ==========  ========
scan shift, across clock leaves    3,138  185.0     329         -17.4     14          -7.2
scan shift, same leaf and ports    8      0.7       8           -33.3     8           -42.4
input ports (``ri`` 611)           697    64.3      609         -34.5     608         -43.4
memory inputs                      13     0.8       0           +3.3      0           +60.3
other functional                   209    12.2      0           +2.8      0           +29.7
shared                             6      0.3
=================================  =====  ========  ==========  ========  ==========  ========

Derivative top, 19,569 cells, 1,290.0 um2:

=================================  =====  ========  ==========  ========  ==========  ========
class                              cells  area um2  FF below 0  FF worst  SS below 0  SS worst
=================================  =====  ========  ==========  ========  ==========  ========
scan shift, across clock leaves    8,844  586.0     2,060       -39.4     419         -42.2
scan shift, same leaf              425    35.9      0           +11.4     0           +34.2
scan shift, top to partition       21     1.5       0           +13.8     0           +47.5
return buses (``u_part6``, 7)      4,225  276.3     0           +45.0     0           +100.7
broadcasts (``ri``)                230    13.4      0           +47.3     0           +114.4
top inputs (``in_data``)           1,584  116.6     530         -38.2     528         -61.1
other functional                   3,772  231.9     324         -20.0     7           -17.0
shared (most functional and scan)  468    28.4
=================================  =====  ========  ==========  ========  ==========  ========

The full tables, with every sub-class and the same table after the tree stage's repair, are the
trace's own output and are not repeated here. Three things stand out.

* No return bus endpoint is below 0 before repair. All 5,674 cells of that class at the block's
  top come from the 75 ps hold margin that the top's repair keeps at the return registers, and
  nearly all of them sit on the near pair's branches (``u_part6`` 2,563, ``u_part7`` 2,191).
* Scan shift is the largest class at both levels, and nearly all of it lies on hops between
  flops on different clock leaves. In the block partition 2,572 cells serve 123 endpoints below
  0 at FF and 1,438 below the repair's 5 ps margin. The 425 cells on same-leaf hops at the top
  sit on endpoints that had at least 11 ps before repair; they were not traced further.
* The partition's input ports need up to 36 ps at SS behind a minimum of 0 ps, which each of the
  eight partitions pays on about 600 pins.

Most of the top's cells come after the tree stage. At the block's top, the tree stage's hold
repair stopped at its buffer limit with 8,587 cells, and the global route stage added 9,437 for
408 endpoints (derivative 9,163 for 164).

Changes and what each gained
----------------------------

Each change below was judged on layouts of both variants built from release 1.4's placement
onward, with the hold trace run on each. The counts are hold cells of the whole block: eight
partitions and the top.

Hold budgets and the top's repair against them
  The partition's minimums went from 0 ps to 40 ps on the inputs, 15 ps on ``scan_in`` and
  -10 ps on the outputs, and the top's repair read each partition through a contract copy of
  its views instead of keeping 50 ps and 75 ps of hold margin. The partition's input class fell
  from 639 to 104 cells in the block and from 697 to 152 in the derivative, and the return
  buses at the top from 5,674 to 3,391 and from 4,225 to 2,013. The broadcasts rose from 158 to
  971 and from 230 to 1,530. Over the block that was 46,229 to 39,595 cells, and over the
  derivative 52,137 to 43,030. Nearly all of the spine's new broadcast cells (736 of 741 on
  ``ri_*`` in the block) drive a single partition, so they are not shared on a trunk.

Choice of the input minimum
  The same sources with 30 ps on the functional inputs gave 43 cells behind the block's
  partition inputs and 655 on its broadcasts, against 104 and 971 at 40 ps, and 389 and 583 in
  the derivative against 152 and 1,530. Counting each partition eight times, the block is best
  at 30 ps (999 against 1,803 cells) and the derivative at 40 ps (2,746 against 3,695). The
  specification's section Hold budgets gives the table.

Contract views in the sign-off timer's reading
  The review of the change (*Scupper-VPC Design Review*, findings 26 to 35) found that the
  partition's own session reads an output's budget from the other edge of the reference
  register than the sign-off timer does, that the top derates a view's arcs, and that the
  output arcs move with the top's load. The contract writer now counts from the reference
  register's arrivals as the sign-off timer does, divides the output arcs by the top's derates,
  and keeps their slopes. The setup repair now holds the OR merge's shared nets as the hold
  repair does.

Clock tree in a session of its own
  With the contract corners loaded in the tree stage, the tree differed from the one built with
  the real views alone. The tree is now built and saved (``4_0_tree``) before a second session
  loads the contract corners and repairs. The tree still differs from release 1.4's with the
  new partition views on the same placement (skew of the spine's registers 64.2 ps at SS
  against 42.5 ps, both at 8 threads). A tree built without looking at the data paths gave 67.6
  ps, so the builder's timing is not the cause. It was not traced further.

No padding at ends that meet the margin
  The top's global route stage had put 9,437 delay cells on 408 failing ends in release 1.4, and
  the partition's 795 on 7, because the repair pads every end that meets hold narrowly. With
  that turned off (``tools/``), the partition fell from 2,898 to 1,625 cells, nearly all of them
  on scan hops.

Scan chains by clock leaf
  The clock tree stage orders each chain by clock leaf before repair. A partition's chains cross
  between leaves 222 times instead of 3,734, and the spine's 836 times instead of 6,722. The
  partition's scan class fell from 1,614 cells to 35 and the top's from 7,619 to 206.

Setup repair on extracted wires
  With these changes the derivative's top left the global route 39 ps short of setup on the
  update engine's paths (``u_root`` to ``high_product``), where the launch clock came 80 ps
  after the capture clock. The route stage now repairs setup on its extracted wires before
  hold, and the top met setup with +10.0 ps.

A fault of the restitch, caught by sign-off
  The first record run's partition sign-off failed its ``equiv`` check on two registers
  (``u_intake.g_row[0].u_row.q[279]`` and its twin; four in the derivative), and its power run
  failed on the final netlist. The restitch had walked back from ``scan_out[0]`` through an
  inverter pair that repair had built, whose first inverter also drove the two registers' data
  inputs, and had moved that inverter's input to the new last flop. The restitch now moves only
  the port buffer's input. The partition's and the top's own equivalence checks now read the
  final layout instead of the placed one, which would have caught it: on the faulty layout the
  partition's check ended NOT-EQUIVALENT, and on the mended one EQUIVALENT.

The sign-off run of commit 42f0cc3
----------------------------------

A clean clone of commit 42f0cc3 with an empty build folder ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` and ``make signoff-l4 THREADS=8 SIGNOFF_FLAGS=--record`` side by side.
All four levels gave SIGNOFF PASS, with the cell-area and power goals passing::

   SIGNOFF PASS scupper_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scupper: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS scupper_l4_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scupper_l4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make eco-test`` passed on the block's layouts (708 s), with the ECO stage's timing unchanged
before and after the patch. ``make faults`` gave 38 passed and 2 failed. ``targets_good``
failed because it ran before the top's sign-off report existed (the faults were started beside
the sign-off runs), and ``bus_plan_good`` failed with the bus plan itself, below.

The own checks found the spine short of its hold share at the partition pins in the block::

   checks: FAIL bus plan: 4 findings, first ri u_part3: hold slack -12.0 ps on the spine side at ri_data[39], negative at 6 of 8 placements
   bus: sb u_part6: hold slack -12.5 ps on the spine side at sb_data[31], negative at 2 of 8 placements
   bus: sq u_part6: hold slack -1.6 ps on the spine side at sq_hold, negative at 1 of 8 placements
   bus: rst_n u_part3: hold slack -1.3 ps on the spine side at rst_n, negative at 1 of 8 placements

The port clock check gave the same at FF, and passed at SS and on the partition's side::

   checks: FAIL port-clocks-top-fast: the spine takes 12.1 ps more than its hold share at u_part3/ri_data[39]
   checks: FAIL port-clocks-top-fast: the spine takes 12.4 ps more than its hold share at u_part6/sb_data[31]
   checks: FAIL port-clocks-top-fast: 10 bus shares over budget

Every other own check of the block passed: the scan shift through all 8 chains of both levels,
flat timing in both modes at both corners (functional setup +22.7 ps at SS, hold +3.1 ps at FF;
shift hold +13.6 ps at SS and +3.1 ps at FF), the floorplan figures and the targets, with SLVT
shares of 10.7% in the partition, 21.5% in the spine and 12.5% overall (at most 32%). The
block's ``make signoff`` took 7,752 s and ended with exit status 2 for these two checks.

The budgets agree: the partition's own session puts the earliest arrival at ``ri_data[39]``'s
input buffer at 116.9 ps after its ``clk`` pin, and the contract asks 116.0 ps at the pin. The
difference is in the clock. The bus plan and the port clock check anchor the spine's hold share
at an input on the late clock arrival at the instance's ``clk`` pin, while the top's timer
credits the clock path that the launching spine register and the partition share. The repair's
own contract figures showed at least +5 ps at every partition pin. In release 1.4 the 50 ps of
hold uncertainty at the partition pins had covered the difference. The top's hold repair now
gives the partitions' clock pins 20 ps of hold uncertainty beyond the clock's 10 ps in the
block. The derivative's own checks of the same run found its spine up to 29.9 ps over its
share at FF (``u_part0/ri_data[421]``) and 17.4 ps at SS, on a longer clock path to the
partitions, and it keeps 35 ps.

With 20 ps, the block's top rebuilt at 8 threads from the partition of the working build (7
threads) passed the bus plan, with the spine's hold at the partition pins at least +7.0 ps at FF
(``ri_*`` at ``u_part2``), and had 3,929 hold cells against 3,344 without it. With 35 ps, the derivative's top rebuilt at 7
threads passed the port clock check at both corners and both levels, with the spine's hold at
the partition inputs at least +21.4 ps at FF (``sq_*`` at ``u_part6``) and the returns at least
+11.6 ps, and had 3,674 hold cells against 2,653. The derivative keeps more than it needs, and
a smaller value was not tried. Neither rebuild was signed off, and the record runs, the ECO
base, ``make eco-test``, ``make faults`` and the release runs are still to be made on these
sources.

Before and after, each level, release 1.4 (548f3e6) against the sign-off run of commit 42f0cc3,
from the sign-off reports and the hold trace:

==========================  =============  =============  =============  =============
figure                      block          block top      derivative     derivative
                            partition                     partition      top
==========================  =============  =============  =============  =============
hold cells                  3,330 / 45     19,589 /       4,071 / 49     19,569 /
                                           3,344                         2,653
hold cell area (um2)        206.5 / 2.7    1,307.1 /      263.3 / 3.0    1,290.0 /
                                           255.5                         209.9
cell area (um2)             4,646.2 /      7,423.7 /      5,887.8 /      7,548.9 /
                            4,449.8        6,574.5        5,627.4        6,471.2
placed cells                29,058 /       58,005 /       37,109 /       59,150 /
                            25,770         41,530         33,051         41,689
setup at SS (ps)            +35.2 / +37.2  +38.4 / +33.1  +30.5 / +28.5  +32.2 / +25.1
hold at FF (ps)             +5.8 / +2.9    +8.8 / +4.6    +4.8 / +3.7    +9.2 / +3.5
power (mW)                  20.69 / 20.64  194.00 /       23.42 / 23.31  223.19 /
                                           193.57                        221.69
static IR drop              0.49% / 0.49%  1.59% / 1.63%  0.47% / 0.47%  1.80% / 1.81%
==========================  =============  =============  =============  =============

Hold cells by class after the change, at the sign-off run's layouts:

=====================  ==========  ==========  ==========  ==========
class                  block       block top   derivative  derivative
                       partition               partition   top
=====================  ==========  ==========  ==========  ==========
scan shift             37          224         38          183
return buses           n/a         553         n/a         576
broadcasts             n/a         151         n/a         29
partition inputs       0           n/a         0           n/a
memory inputs          1           0           6           0
top inputs             n/a         650         n/a         843
other functional       7           1,759       5           1,011
=====================  ==========  ==========  ==========  ==========

The block's top lost 5.3 ps of setup against release 1.4, and 17.3 ps against release 1.3's
+50.4 ps. Its worst paths are still the update engine's own (``out_step`` to
``partial_high``, ``amplitude_q`` to ``low_product``), which no partition budget touches. The
12 ps that release 1.4 lost is therefore not recovered by taking the margins away; the engine's
paths follow the spine's clock tree, whose skew changed with every layout here, and were not
traced further.

Power by kind at the tops moved little: the block's top from 194.00 to 193.57 mW, of which the
spine's combinational cells give 7.63 mW, sequential 4.56 mW and clock 2.66 mW; the derivative's
from 223.19 to 221.69 mW.

Run times, from the clean clone at 8 threads each, side by side: the partitions' sign-off
finished in about 20 minutes, the tops' in about 50, and the own checks after them.

The finishing changes
---------------------

The first sign-off run left the partition-pin hold uncertainty as the answer to a check that
disagreed with the timer. The finishing work took the checks to the timer's reading and judged
each step on layouts of both variants at ``THREADS=8`` (working builds of the sources as they
stood, each named by what it tested).

The spine's share with the timer's credit
  The port clock check and the bus plan now give a flat arrival at a partition input the credit
  for the clock path that its launching register and the partition's ``clk`` pin share, found
  by walking both clock paths to the last pin they share; on a working block layout it matched
  the timer's own clock reconvergence pessimism removal at every pin compared (6.09 ps at the
  tree's first branch, 10.63 to 15.45 ps deeper). The check now also runs in the shift mode and
  sums the two shares at every partition pin against the flat slack through it.

What the sums found
  The first sums were up to 45.2 ps over the flat setup slack at SS (block, ``ri_data[422]`` at
  ``u_part7``): the partition's own session times its port buffer behind a sharp edge, and the
  top's wire gives a slope up to ten times slower (74.8 ps through the buffer against about
  35 ps). Inputs are now split after their port buffer, and the contract's input checks keep the
  partition's own change over the data slope so that the top's repair pays for it. Outputs'
  sums were 20.7 ps over at FF until the credit was left off their flat required times, which
  hold it already. The derivative's sums at SS were then within -6.2 to +53 ps, the excess being
  the partitions' own time in hand at lighter loads and at pins that reach several registers.

Output loads
  Signed off at 0.1 to 30 fF, the derivative's partition missed setup by 0.3 ps at the route and
  the block's kept 3.1 ps at 25 fF: the hold repair, which judges an output at 0.1 fF, had slowed
  output paths that the setup repair had left at its margin. With the contract limiting each
  output to 20 fF, the tops' heaviest loads were 17.0 fF (derivative) and 21.2 fF before the
  limit (block). The range is 0.1 to 20 fF, the contract limits each output to 15 fF, the
  partition's hold repair keeps the setup margin, and setup is repaired again after hold; the
  block's partition went from -1.5 ps to +9.0 ps at the route.

The derivative's contract views
  Both earlier derivative tops of this release, the sign-off run's included, had been repaired
  against the block's contract views: the variant's sub-make kept the block's contract paths
  from the environment. The derivative's 29.9 ps shortfall and its 35 ps of uncertainty came
  from those layouts.

The partition-pin hold uncertainty
  On layouts of the finished sources with the uncertainty at the clock's own 10 ps, the port
  clock check and the bus plan passed in both variants: the spine's hold at the partition pins
  was at least +3.3 ps in the block and +1.8 ps in the derivative at FF. The uncertainty is
  gone.

The record run of commit c821aea
--------------------------------

A clean clone of commit c821aea with an empty build folder ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` and ``make signoff-l4 THREADS=8 SIGNOFF_FLAGS=--record`` side by side.
Its layouts are byte for byte those of the working builds above (same DEF checksums at all four
levels), so the derivation of the partition-pin hold uncertainty stands on them. All four levels
gave SIGNOFF PASS with the cell-area and power goals passing::

   SIGNOFF PASS scupper_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scupper: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS scupper_l4_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scupper_l4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``runs/signoff.csv`` and ``eco/base.md5`` were renewed from it, and ``make eco-test`` passed on
the block's layouts in 601 s. ``make faults`` gave 44 passed and 4 failed. The four
(``part_good``, ``part_pin``, ``part_chain``, ``placed_view``) never reached their checks: the
new make-time test that a top reads its own partition build's contract views stopped each
case's make, which sets a PART_DIR of its own while the contract paths came from the parent's
environment. The test now runs in the top's repair stages alone (commit fc8c431), and the four
cases' commands, run again by hand on the same copies, gave the expected pass and three
failures with their messages. The new cases all behaved as planted, among them the sum (38.5 ps
over the flat hold slack), the scan hop, chain ends and both load ends. The clone was then moved to commit a7e32ec, whose changes are to
the own checks and fault cases alone, before the own checks ran. In the block every own check passed: the scan shift
through all 8 chains of both levels, flat timing in both modes at both corners (functional setup
+17.5 ps at SS, hold +4.3 ps at FF), the bus plan, the port clock check at both levels, modes
and corners, the port loads (0.51 to 11.00 fF against 0.1 to 20 fF), the targets with SLVT
shares of 10.3% in the partition, 21.7% in the spine and 12.3% overall, the four-state run and
the egress runs (``runs/reports/own_checks_c821aea_block.txt``). In the derivative every own
check passed as well: flat timing setup +21.4 ps at SS and hold +3.7 ps at FF, the spine's hold
at the partition pins at least +1.8 ps at FF, loads of 0.50 to 11.75 fF, and SLVT shares of
12.2%, 24.0% and 13.9% (``runs/reports/own_checks_c821aea_l4.txt``). Both ``make signoff`` runs
ended with exit status 0.

Before and after, each level, release 1.4 (548f3e6) against the record run of commit c821aea,
from the sign-off reports and the hold trace:

==========================  =============  =============  =============  =============
figure                      block          block top      derivative     derivative
                            partition                     partition      top
==========================  =============  =============  =============  =============
hold cells                  3,330 / 211    19,589 /       4,071 / 93     19,569 /
                                           2,101                         2,279
hold cell area (um2)        206.5 / 14.1   1,307.1 /      263.3 / 6.2    1,290.0 /
                                           170.7                         175.4
cell area (um2)             4,646.2 /      7,423.7 /      5,887.8 /      7,548.9 /
                            4,456.3        6,472.7        5,633.6        6,597.0
placed cells                29,058 /       58,005 /       37,109 /       59,150 /
                            25,786         43,262         32,939         44,755
setup at SS (ps)            +35.2 / +20.3  +38.4 / +30.0  +30.5 / +36.9  +32.2 / +30.7
hold at FF (ps)             +5.8 / +2.7    +8.8 / +4.4    +4.8 / +2.7    +9.2 / +2.6
power (mW)                  20.69 / 20.83  194.00 /       23.42 / 23.55  223.19 /
                                           195.01                        223.66
static IR drop              0.49% / 0.49%  1.59% / 1.68%  0.47% / 0.47%  1.80% / 1.77%
==========================  =============  =============  =============  =============

Over the whole block, eight partitions and the top, that is 46,229 hold cells in release 1.4
against 3,789 here, and 52,137 against 3,023 in the derivative. Hold cells by class at the
record run's layouts (``make hold-trace-part``, ``hold-trace-top`` and their ``-l4`` twins):

=====================  ==========  ==========  ==========  ==========
class                  block       block top   derivative  derivative
                       partition               partition   top
=====================  ==========  ==========  ==========  ==========
scan shift             31          176         43          155
return buses           n/a         166         n/a         261
broadcasts             n/a         5           n/a         43
memory inputs          0           0           44          0
top inputs             n/a         1,024       n/a         1,167
other functional       180         730         6           651
=====================  ==========  ==========  ==========  ==========

The block's partition has 166 more hold cells than in the run of commit 42f0cc3: 78 sit on
output paths, whose hold is now judged at the lightest load of the range, and 64 on the row
intake's write data. The top's ``in_data`` inputs keep the most cells, behind their locked
minimum of 0 ps. The partitions' setup fell (block +37.2 to +20.3 ps), because an output is now
timed at 20 fF; the block's top kept +30.0 ps, still on the update engine's own paths.

Run times at 8 threads, side by side: each partition's sign-off about 25 minutes, each top's
about 80 minutes with the other variant's run beside it, and the own checks after them.

CI
--

From a clean clone of commit 9e1a289 with an empty ``HOME``, ``.ci/run`` passed in 1,064 s
(17 minutes 44 seconds), against 16 minutes 18 seconds at commit 794b8eb. The partition's
subset now runs the flow to GDS before its equivalence and floorplan checks, which read the final
layout. A first attempt stopped when the disk filled with scratch builds, which were then
removed.

Release run
-----------

Release 1.5 also carries the reset fix of ``15_reset_ports.rst``, which records its release run
(commit ae9046a). The partitions of that run equal those of the record run above byte for byte.
