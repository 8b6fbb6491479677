Reset assertion at the top's ports
==================================

``rst_n`` may fall at any time. The synchronizer clears its two flops at once, so its output can
fall a few picoseconds before a rising edge. That output went as plain data into the reset terms
(``!sync_rst_n || !rst_n``) of the flops behind ``in_ready`` (ingress station), ``out_valid`` and
``out_first`` (egress station) and ``err_sync`` (packet decoder). With ``rst_n`` falling 20 ps
before edge k, the D inputs of those four flops changed inside their setup window at edge k, and
a neighbour sampling the ports at edge k + 1 could see an unresolved value. The reset tree's own
leaves were clean, because they sit behind the trunk register.

The fix
-------

The reset tree gives the trunk register's output to the three units as their port reset, so the
trunk register is the only register that samples the synchronizer. The four outputs now fall at
the second rising edge after ``rst_n`` falls, one edge before the units behind the ports are
reset, within the 8 edges that *Scupper-VPC Interface* allows. The stations keep the port name
``sync_rst_n`` for that reset. Leaving reset is unchanged, because the units' own reset
rises later. The reset crossing of the sign-off configuration now lists three stages
(synchronizer and trunk register) with a reason that says so, and the constraints' comment at
``rst_n`` says that the pin reaches only the synchronizer's clear pins, where its budget is timed
as recovery and removal.

Tests
-----

A zero-delay simulation cannot show the window at edge k, so no testbench run failed before the
fix. The top-level testbench now checks the four outputs low from the second edge of a reset, and
both RTL versions were run with it:

=====================================  =====================================================
run                                    result
=====================================  =====================================================
bench on the RTL before the fix        15 of 15 runs passed
bench on the fixed RTL                 15 of 15 runs passed, ``make xprop`` and
                                       ``make egress`` (12 runs) passed
``crossings``, working layouts of the  passed, 4 of 4 items, in both variants
fixed RTL at ``THREADS=8``
=====================================  =====================================================

Layouts
-------

The fix was taken into new layouts rather than by the functional ECO stage, since a full run of
both variants at 8 threads takes about ten minutes to GDS. The partitions do not contain the
changed RTL, and their rebuilt layouts, netlists and views equal the record run's of commit
c821aea byte for byte (``eco/base.md5``). The tops changed. Sign-off's ``slack`` and
``placement`` on the working layouts of both variants, against the record run of commit c821aea
(wire length from the router's log):

=========================  ==================  ==================  ==================  ==================
figure                     block, c821aea      block, fixed        derivative,         derivative,
                                                                   c821aea             fixed
=========================  ==================  ==================  ==================  ==================
setup at SS (ps)           +30.0               +22.4               +30.7               +19.3
hold at FF (ps)            +4.4                +2.3                +2.6                +2.3
timed endpoints            47,694              47,694              47,694              47,694
cell area (um2)            6,472.7             6,553.9             6,597.0             6,582.3
wire length (um)           1,218,830           1,241,123           1,304,660           1,287,358
=========================  ==================  ==================  ==================  ==================

``eco/base.md5`` was renewed from these layouts, and ``make eco-test`` passed on them (1,170 s,
including a rebuild of the top to the same bytes).

Release run
-----------

The release run of 1.5 was ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` and
``make signoff-l4`` beside it, in a fresh clone of commit ae9046a with an empty build folder. Its
layouts equal the working layouts above byte for byte (``eco/base.md5`` and the derivative's DEF
files), so the hold traces of ``runs/reports/hold_trace_top_ae9046a_*.txt``, made on the working
layouts, are the release's. Every level gave SIGNOFF PASS with the release bars, the goals and the
record check passing:

=========================  ==================  ==================  ==================  ==================
figure                     block partition     block top           derivative          derivative top
                                                                   partition
=========================  ==================  ==================  ==================  ==================
setup at SS (ps)           +20.3               +22.4               +36.9               +19.3
hold at FF (ps)            +2.7                +2.25               +2.7                +2.29
cell area (um2)            4,456.3             6,553.9             5,633.6             6,582.3
power (mW)                 20.83               195.69              23.55               223.36
static IR drop             0.49%               1.59%               0.47%               1.72%
synthesized cells          23,153              25,894              29,920              25,660
wire length (um)           156,818             1,241,124           189,867             1,287,358
=========================  ==================  ==================  ==================  ==================

The partitions' figures equal those of the record run of commit c821aea. ``runs/signoff.csv``
still holds that record run, and the release's top figures lie within its 2% (the block top's
wire length 1.8% over, its cell area 1.3% over). The block top's hold repair fell from 2,101 to
1,837 cells. The derivative top's rose from 2,279 to 3,062, nearly all of it on the spine's other
functional paths (651 to 1,405 cells), which was not traced further. The top I/O class keeps
about 1,150 to 1,190 cells in every layout.

Every own check passed in both variants: scan shift through every chain, flat timing of both
modes at both corners, the port clock check, the bus plan, the output loads, the floorplan and
Vt targets, the four-state run and the egress runs (``runs/reports/own_checks_ae9046a_*.txt``).
At FF the spine keeps at least +3.5 ps (block) and +2.1 ps (derivative) of hold at the partition
pins. The shares at a pin sum to between 6.6 ps over and 64.5 ps under its flat slack in the
block, and between 6.1 ps over and 54.1 ps under in the derivative. The output loads at the top
lie between 0.51 and 11.64 fF (block) and 0.46 and 10.89 fF (derivative). The bus plan tables
of *Scupper-VPC Bus Plan* and the clock tables of the integration notes come from this run.

Run times at 8 threads, side by side: ``make signoff`` took 8,364 s and ``make signoff-l4``
9,713 s, each from an empty build folder through the own checks. Sign-off of each partition
took 976 s (block) and 1,089 s (derivative), and of each top 3,993 s and 4,570 s.

``make faults THREADS=8`` ran in the release checkout after both sign-off runs (4,068 s): 47 of
48 cases passed. ``eco_checks`` failed because it reads the ECO test's netlist, and
``make eco-test`` had not yet run in that checkout. ``make eco-test`` then passed there (534 s),
and the case rerun by hand passed (``runs/reports/faults_ae9046a_block.txt``).

``make handoff handoff-sdc-check`` passed in both variants in the release checkout (1,469 s and
1,389 s at 4 threads): the 12 standalone constraint files of each time like the flow's.
