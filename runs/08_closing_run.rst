Closing and release runs
========================

This record closes the design. Each class of miss of the earlier top runs was fixed at its cause,
the partition port budgets were set from flat timing, and ``make signoff`` from a clean checkout
then gave SIGNOFF PASS at both levels with every own check passing.

Release run
-----------

The release run was ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 3043452, with an empty build folder. It built both levels from the RTL to GDS, ran the
sign-off command with the release bars at the partition and then at the top, and then the own
checks. The hand-off views were built after it with ``make handoff`` in the same checkout.

The run took 4,239 s (70.7 minutes) of wall time with ``THREADS=8`` on 15 cores, and ended
with exit status 0::

   SIGNOFF PASS scupper_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scupper: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   checks: PASS every project check on the routed top with extracted parasitics

The release bars applied at both levels, with ``signoff/pending`` empty, and the record check
compared both levels' figures with ``runs/signoff.csv`` (16 and 17 items). The own checks were
the scan shift of all 8 chains at both levels, flat timing of both modes at SS and FF with both
levels' extracted parasitics, the bus plan, the port clocks at both levels and corners, and the
targets (starting utilization, channels, SLVT share and the summed static drop). The four-state
reset check and the egress FIFO checker were not part of the recipe at that commit. They ran in
the same checkout right after it, ``make xprop`` (BENCH PASS) and ``make egress`` (12 of 12
runs, the FIFO at most 6 of 6 entries), and ``make signoff`` runs both since. The console lines
are in ``runs/reports``.

An earlier run of the same kind, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean
clone of commit 47612ca, gave SIGNOFF PASS at both levels (28 and 29 items passed) and wrote the
figures of ``runs/signoff.csv``. Its own checks then timed the unrouted top, because the one make
that ran the levels and the checks had chosen the top's files when it read its makefiles,
before the layout existed. That run was stopped, the checks got a make of their own (commit
3043452), and the release run above repeated everything. Both commits build the same layouts
(the DEFs of both levels are identical).

Before and after
----------------

Before is the whole top run on the layout of commit 8b97829 and the partition run of commit
d87c0a4, which the README's table used. After is the release run.

=================================  ======================================  ======================================
figure                             before                                  after (release run)
=================================  ======================================  ======================================
top verdict                        FAIL: equiv, rtl, electrical, slack;    SIGNOFF PASS with the release bars,
                                   drc, levels, record not run             30 checks
partition verdict                  PASS (d87c0a4)                          SIGNOFF PASS with the release bars,
                                                                           29 checks
top macro inputs, equiv and rtl    8 of 5,334 differ                       5,334 of 5,334 proved
top next states, rtl               396 of 8,987 undecided                  8,591 proved, 396 on random runs
top slew at SS                     23 pins over, worst 0.360 ns            0 over, worst 0.247 ns
top setup at SS, hold at FF        +31.4 ps (flow), -0.4 ps                +33.3 ps, +8.7 ps
partition setup at SS, hold at FF  +25.3 ps, +5.7 ps                       +24.3 ps, +5.2 ps
top static drop, VDD and VSS       1.61%, 1.34%                            1.64%, 1.34%
worst bus segment                  one slack per bus, no port segments     +12.0 ps, every segment
flat shift, registers clocked      28,214 of 61,118                        61,118 of 61,118
synthesized cells                  partition 26,651, spine 29,037          partition 26,549, spine 29,026
=================================  ======================================  ======================================

Fixes by class
--------------

Scan order against equivalence
   The top's stitching put the spine band ahead of ``u_part0``, so a spine flop drove the eight
   ``u_part0/scan_in`` pins where the RTL connects ``scan_in[k]``, and both equivalence checks
   found 8 of 5,334 macro inputs different. Each top chain now starts in the partitions
   (``scan_in[k]`` through ``u_part0`` to ``u_part7``), then runs through the spine band from
   ``u_part7`` west along the south half and back east to ``scan_out[k]`` on the east edge
   (commit 3edef29). Every partition pin keeps the RTL's connection. The scan shift simulation
   and the flat shift timing pass on the new order, and both pending rows are gone.

Undecided next states
   The 396 undecided registers of the inverse square root lanes of ``u_hub.u_engine`` were
   reported beside the scan pin differences. With those gone the rtl check passes. The same 396
   compare points (``newton_high_5``) still rest on the check's 64 random runs of 20,000 cycles,
   which the check allows for restructured arithmetic and states in a note. The project's own
   equivalence check of the placed top (``make top-equivalence``) proves them. It gave
   EQUIVALENT on a placed top whose DEF is identical to the release run's, built from the same
   scripts in a second checkout.

Slew on the scan-enable tree
   The 23 pins over the slew limit (worst ``rebuffer509/A``, 0.360 ns against 0.320) were
   buffers of the scan-enable tree along the spine. The repair passed over that net because the
   functional constraints hold it by case analysis, while sign-off holds its slews to the limit
   in both modes. The global-route stage now repairs slew with the case analysis lifted, and the
   route stage repairs again on extracted wires (commit 3a4c3d0).

Hold at ``in_data[98]``
   The miss of 0.4 ps at FF from ``in_data[98]`` to ``u_ingress.skid_data[98]`` was on an input
   whose minimum budget is 0 against the mean clock arrival. It was repaired on the global
   route's wire estimate, and the extracted wire came out slightly faster. The route stage's
   repair round on extracted wires now covers such paths.

drc, levels and record
   These had no whole run on the final layout. A whole run on the layout of commit 3edef29
   passed all three and failed only on their stale pending rows, which were removed. The
   release run passes them with ``signoff/pending`` empty.

Port budgets, found by the bus plan
   The bus plan splits the flat slack at every partition pin at the partition's port budget.
   Three layouts in turn showed the spine's side negative while every whole path passed:

   ============================  =========================================  ===================
   layout                        worst spine segment                        change
   ============================  =========================================  ===================
   budgets 600 in, 650 out       ``sb`` at ``u_part1``, setup -37.4 ps      bus inputs 650 ps
   650 in, 650 out (ce36cba)     ``ro`` at ``u_part1``, setup -16.9 ps      return buses 690 ps
   650 in, 690 out               ``ri`` at ``u_part0``, hold -6.0 ps        repair margins
   margins at partition pins     ``fn`` at ``u_part1``, setup -6.3 ps       margins at captures
   release (3043452)             ``fn`` at ``u_part6``, hold +13.8 ps       none
   ============================  =========================================  ===================

   The first two were budgets that did not match the spine's runs to the far pairs, where the
   partition kept 70 to 90 ps behind its pins. The last two had one cause. The top's repair
   times the partitions through their views, which carry the partitions' own slack behind each
   pin, so it let the spine spend that slack, and the spine's side moved by up to 22 ps from one
   top layout to the next. The top's repair now keeps that slack in hand as clock uncertainty at
   the partitions' clock pins (50 ps hold, 80 ps setup) and at the registers that capture the
   return buses (120 ps setup, which also covers the views' clock-to-output reading up to 40 ps
   faster than flat timing). Sign-off and flat timing use the plain constraints.

Flat shift timing
   The flat shift sessions held the clock gates' test enables at 1 with ``scan_en``, so the timer
   passed no rising edge through the gates and clocked only 28,214 of 61,118 registers. They now
   hold only the scan flops' SE pins, and a session fails unless every register is clocked.
   ``scan_en`` itself is timed end to end against a window of 1.0 to 4.0 ns after the clock edge,
   since both modes hold it by case analysis.

Mutants that survive
--------------------

The partition's mutant check passes its bars with six survivors in its draw, and the top's with
one. None changes a top port in a reachable state of the assembled design, so no top-level test
can catch them. Each was worked through from the RTL, with a monitor bound into the unmutated
bench over all twelve runs and, where marked, an unbounded property proof of the unit alone in a
scratch folder, which is not kept in the repository.

========  ==========================================  ==============================================
mutant    change                                      why no port can see it
========  ==========================================  ==============================================
20        ``pending`` of ``row_intake`` keeps its     The intake is idle at every drop marker
          value through reset and drop                (proof), and stale rows written after reset
                                                      are never read: the first row comes at least
                                                      64 cycles after reset, and a bank is read
                                                      only after a whole block has rewritten it.
24        ``first_power`` of ``fill_meter`` also      The value is read only at the fill report,
          loads on the partial words of line 2p       when the last load was the last word,
                                                      because a partition's next row comes at least
                                                      15 cycles after line 2p + 1 (proof).
29        the drop marker no longer clears the        The marker comes at least 24 cycles after the
          intake and the fill meter                   last row, when both are idle (proof).
91, 95,   the lanes' square, accumulator and lane     ``sq_hold`` never reaches a partition while a
99        sum also load in held cycles                measure pass is in its lanes: hold rises only
                                                      in an emit pass (monitor: 0 of up to 27,120
                                                      held cycles a run).
98 (top)  the held read address of ``pass_engine``    At 2 lanes the held address equals the last
          in ``u_part7``                              read address (proof; it fails at 4 lanes).
========  ==========================================  ==============================================

The interface allows ``sq_hold`` in a measure pass, so 91, 95 and 99 would need a bench at the
partition's own ports, which the project does not have. The proofs showed one rule missing from
the partition's interface, the 15 cycles between line 2p + 1 and a partition's next row, which
*Scupper-VPC Interface* now states.

What failed or went unchecked
-----------------------------

- The top's ``rtl`` check proves 8,591 of 8,987 next states and leaves the 396 points above to
  random runs. The own equivalence check covers them on the placed netlist, not the routed one,
  whose repair cells only the ``equiv`` check compares.
- The four-lane bench passed once on a copy (run record 5) and was not rerun.
- The partition has no bench of its own, so the hold gating of its lanes in a measure pass is
  not exercised (mutants 91, 95 and 99).
- The SRAMs have typical-only timing, so every SS and FF figure through them is an estimate.
- The free M6 tracks over the partitions are unused by the buses.
