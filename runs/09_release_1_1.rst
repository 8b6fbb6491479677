Release 1.1: partition bench, proofs, four lanes and standalone constraints
===========================================================================

Release 1.1 adds test and hand-off work to release 1.0. The partition is now tested at its own
ports, the partition mutants that the top's bench left alive are caught or proven unreachable,
both benches run at four lanes in ``make ci``, and the hand-off gets constraints that stand
without the sign-off command. Two RTL files changed, each for a failing run named below and each
after a review of its own. Neither change reaches the netlists, and the layouts of both levels
are identical to release 1.0's.

RTL changes and the runs behind them
------------------------------------

The lane count could not be set without editing a copy. ``make lanes``, built with the lane
define before the package took it, failed::

   lanes: top +test=workload
   BENCH PASS
   lanes: FAIL top +test=workload (FIGURE lanes 2)
   lanes: FAIL 3 top runs

The package now takes ``SCUPPER_LANES`` (2 unless a build sets it). Its review found that a lane
count of 3 elaborated silently into a design whose passes overlap and which never emits a row
(``TONE_CYCLES`` rounds down to 10, the index skips row 1 and words 1 and 3, and lane 2 selects
past the end of the bank word), so the lane array now stops elaboration at any count but 2 and 4.
The specification (Architecture) says why 3 is not accepted.

The partition's own bench started a second pass of a kind while the first pass's tail was still
coming out, which *Scupper-VPC Interface* (Partition timing) allows. The partition's slot
assertions fired although every output matched the bench's model::

   [989000] %Error: scupper_part.sv:243: Assertion failed in scupper_part_tb.dut: partition 7:
   pass powers outside the own slot

They counted pass cycles only from the latest start. A second counter per kind now follows the
previous pass up to its last slot. Its review found that a first, unbounded version left the
check off for one partition per kind once the counter saturated, and the bound was added before
the change landed. The run ``+test=late_starts`` passes now and stays in the bench.

At 2 lanes both levels synthesize to netlists identical to release 1.0's, and both layouts are
identical to release 1.0's (checksums under Release run).

Mutants
-------

Before is release 1.0, where the partition was tested where it stands, through the top's bench.
After is the release 1.1 run, with the partition's own bench. The draws did not move.

==================================  ==========================  ===========================
figure                              release 1.0                 release 1.1
==================================  ==========================  ===========================
partition, 30 over all modules      27 caught, 2 equivalent     28 caught, 2 equivalent
partition, 20 in control logic      17 caught                   20 caught
top, 30 over all modules            30 caught                   30 caught
top, 20 in control logic            19 caught, 1 equivalent     19 caught, 1 equivalent
==================================  ==========================  ===========================

What became of each survivor of release 1.0:

==========  ==================================================  ==========================================
mutant      change                                              outcome
==========  ==================================================  ==========================================
part 20     ``pending`` not cleared by reset or drop            caught, first by ``test=late_starts`` (a
            (``row_intake.sv:113``)                             reset while a row is written, then a row)
part 24     ``first_power`` loads on every first-row word       survives, proof ``fill_meter_first_power``
            (``fill_meter.sv:115``)                             under input rule 6
part 29     drop marker never registered                        survives, proof ``row_intake_drop`` under
            (``row_intake.sv:61``)                              input rule 7
part 91     imaginary square loads in held cycles               caught by ``test=hold,seed=3``
            (``multiplier.sv:32``)
part 95     accumulator loads in held cycles                    caught by ``test=hold,seed=3``
            (``lane_array.sv``)
part 99     lane sum loads in held cycles                       caught by ``test=hold,seed=3``
            (``lane_array.sv``)
top 98      held read takes stage A's address                   survives, proof ``pass_engine_held_read``
            (``pass_engine.sv:222``)                            under input rule 10, at 2 lanes
==========  ==================================================  ==========================================

The surviving rows of ``mutants.csv`` in the release run are these three, with nothing new::

   24,all,survived,,"rtl/fill_meter.sv:115: u_meter.stage_last[5] stuck at 1 in ..."
   29,all,survived,,rtl/row_intake.sv:61: u_intake.drop stuck at 0
   98,control,survived,,"rtl/pass_engine.sv:222: u_part7.u_engine.hold stuck at 0 as ..."

The proofs show invariants of the unchanged RTL under the input rules, and two written steps each
lead from the invariant to equal outputs and memory pins (``tests/proofs/README.rst``). Miters of
the RTL against the mutants did not finish in 15 minutes, so the last steps are an argument and
not a proof. Each proof also fails with a counterexample when its rule is dropped (``make
proofs-faults``: steps 4, 18 and 7). With other draws (``--seed 2`` and ``--seed 3``, not part of
sign-off) two more partition mutants survive: ``a_valid`` stuck at 1 in held cycles
(``pass_engine.sv:193``), whose stray item is overwritten before use, and ``now_active`` stuck
at 1 (``pass_engine.sv:145``), which lets the position run free between passes. Neither was shown
at an output or proven, and both are listed as open.

Four lanes
----------

``make lanes`` (in ``make ci``) builds each bench with ``SCUPPER_LANES=4`` from the committed
files and passes only when each run reports 4 lanes. In the clean CI run at the release commit:

================  =========================================  ==========================
bench             runs                                       result
================  =========================================  ==========================
top               workload, headroom, backpressure seed 1    pass, block_cycles 1,328
partition         workload, hold seed 3, late starts         pass
================  =========================================  ==========================

At 4 lanes the held-read detail behind top mutant 98 is reachable (one held cycle in a measure
pass), so its proof holds at 2 lanes only. The partition's hold run at 4 lanes is the test for it
there. Three lanes are refused at elaboration.

Standalone hand-off constraints
-------------------------------

``make handoff`` now writes 12 standalone SDC files (two levels, two modes, three corners) with
every port delay a number, and ``make handoff-sdc-check`` times each against the flow's SDC in
one session on the hand-off netlist and SPEF. In the release checkout the largest difference in
worst setup or hold slack was 0.001 ps over the 12 files, and no port's slack differed by
more than 0.1 ps. The check printed, for example::

   scupper_part func  slow       20.309    20.309   0.000    21.703    21.703   0.000     0 PASS
   scupper      func  fast      232.134   232.134   0.000     8.987     8.987   0.000     0 PASS
   handoff: PASS 12 standalone constraint files time like the flow's

These slacks come from the open timer on the hand-off views, not from sign-off. A file with one
port delay moved by 5 ps failed the check, also where the
worst slack did not move (``ri_data[0]`` in the partition's func/slow file).

The numbers follow the open timer's choice of the register nearest the mean clock arrival. On the
partition at SS the layout tool picks another register, 0.4 ps later, so the standalone files
can stand about 0.4 ps from the budgets that sign-off applied.

Release run
-----------

The release run was ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 2d807fd with an empty build folder. It took 4,048 s (67.5 minutes) with ``THREADS=8`` on
15 cores and ended without an error::

   SIGNOFF PASS scupper_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scupper: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   checks: PASS every project check on the routed top with extracted parasitics
   egress: PASS every run

The four-state reset check passed in the same recipe. ``make handoff handoff-sdc-check`` then ran
in the same checkout in 16.5 minutes: it built 30 views in ``build/handoff`` (the 18 of release
1.0 and the 12 standalone SDC files) and the check passed for all 12 (see Standalone hand-off
constraints). ``.ci/run``, with an empty home
folder, passed in another fresh clone of the same commit in 9 minutes 15 s. ``make faults`` in the
release checkout then gave 35 of 35 cases as expected in 24.7 minutes, the new case among them::

   faults: ok partition_rules: status 0, rules: PASS the bench failed on input rule 8
   faults: 35 passed, 0 failed

Both levels synthesized to the netlists of release 1.0, and both layouts are identical to release
1.0's:

=============================  ================================  ================================
file                           release 1.0 (3043452)             release 1.1 (2d807fd)
=============================  ================================  ================================
``build/part/1_synth.v``       f76604b341ed36708412d993781ece1e  f76604b341ed36708412d993781ece1e
``build/top/1_synth.v``        0d973cbd37e5fe3a623d6a12610220c1  0d973cbd37e5fe3a623d6a12610220c1
``build/part/6_final.def``     ec228c1692432891bc21d72aa994ea90  ec228c1692432891bc21d72aa994ea90
``build/top/6_final.def``      d22231aef99117a451bb82acdb9d5e78  d22231aef99117a451bb82acdb9d5e78
=============================  ================================  ================================

Every timing, area and bus figure equals release 1.0's. The figures that moved:

==========================  ====================  ====================  ==================================
figure                      release 1.0           release 1.1           why
==========================  ====================  ====================  ==================================
partition bench             top's bench at        own bench, 12 runs,   the partition's own testbench
                            ``u_part0``           bench_cycles 9,063
partition power             23.778 mW             23.696 mW (-0.35%)    activity from the own workload
                                                                        (whole N = 4 blocks at full rate,
                                                                        other rows and scales)
top power                   222.145 mW            221.492 mW (-0.29%)   each partition counts with the
                                                                        power of its own run
static drop, VDD            0.4850% + 1.6409%     0.4859% + 1.6407%     the drop follows the power
                            = 2.1259%             = 2.1266%
static drop, VSS            0.4746% + 1.3363%     0.4754% + 1.3317%
                            = 1.8109%             = 1.8071%
==========================  ====================  ====================  ==================================

Not run or not checked
----------------------

- The mutant check ran on its default draw only. The two survivors of other draws are open.
- The partition bench's workload has no backpressure holds, so the partition's power figure is
  that of full-rate blocks.
- The proofs model the clock-gated registers as enabled flip-flops and leave the SRAMs' read data
  free. They do not read the RTL's own assertions.
- The 4-lane runs are short (three a bench) and no layout exists at 4 lanes.
