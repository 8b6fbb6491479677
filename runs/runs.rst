Runs
====

Each row is one run that decided something. Slack is at SS for setup and at FF for hold, in the
func mode, from the flow's own reports unless the run is a sign-off run. Area is the standard-cell
area without macros. The record beside each row gives the paths, the cause and the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 20 12 9 9 9 9 8 10 14

   * - no.
     - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 1
     - first synthesis, both levels, 4 and 2 lanes
     - synthesis
     - -26 to +1 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,965 (partition, 2 lanes)
     - ``01_first_synthesis.rst``
   * - 2
     - partition, 4 lanes
     - placement
     - +21.1
     - 0
     - -11.8 (ideal clock)
     - n/a
     - n/a
     - 4,647
     - ``02_partition_placed.rst``
   * - 3
     - top, first placement
     - placement
     - -232
     - n/a
     - n/a
     - 45,614 crowded edges (probe)
     - n/a
     - n/a
     - ``03_top_placed.rst``
   * - 4
     - top, merge chains and egress region
     - placement
     - +27.1
     - 0
     - -2.4 (ideal clock)
     - 2,347 crowded edges (probe)
     - n/a
     - n/a
     - ``03_top_placed.rst``
   * - 5
     - partition, first sign-off (4-lane netlist of that hour)
     - sign-off
     - +30.3
     - 0
     - +5.8
     - 0
     - 0
     - 6,359
     - ``04_partition_routed.rst``
   * - 6
     - partition, 2 lanes, sign-off at d87c0a4
     - sign-off (PASS)
     - +25.3
     - 0
     - +5.7
     - 0
     - 0
     - 5,084
     - ``04_partition_routed.rst``
   * - 7
     - bench, coverage and mutants, 2 and 4 lanes
     - RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``05_bench_both_lane_counts.rst``
   * - 8
     - top, first sign-off
     - sign-off
     - met
     - 0
     - met
     - 0
     - 0
     - n/a
     - ``06_top_routed.rst``
   * - 9
     - top, dense memory straps, 20% slew margin (8b97829)
     - sign-off
     - +31.4 (flow)
     - 0
     - -0.4 (one input)
     - 0
     - 0
     - 96,935 (design area with macros)
     - ``06_top_routed.rst``
   * - 10
     - top, scan-enable slew repair (3a4c3d0), timing and layout checks only
     - sign-off (partial)
     - +40.3
     - 0
     - +8.8
     - 0
     - 0
     - n/a
     - ``06_top_routed.rst``
   * - 11
     - top, chains start in the partitions (3edef29), whole run
     - sign-off (pending rows stale)
     - +31.6
     - 0
     - +8.9
     - 0
     - 0
     - 7,613
     - ``08_closing_run.rst``
   * - 12
     - both levels, bus inputs 650 ps (ce36cba)
     - sign-off (PASS both); bus plan fails
     - +33.7 (partition)
     - 0
     - +5.1 (partition)
     - 0
     - 0
     - 5,042 (partition)
     - ``08_closing_run.rst``
   * - 13
     - top, return buses 690 ps, then repair margins at the partition pins
     - route, flat timing; bus plan fails
     - +32.3 (flow)
     - 0
     - +8.1 (flow)
     - 0
     - 0
     - n/a
     - ``08_closing_run.rst``
   * - 14
     - own checks on planted faults
     - own checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``07_own_check_faults.rst``
   * - 15
     - both levels, ``make signoff`` with the release bars from a clean checkout (3043452)
     - sign-off (PASS both), own checks pass
     - +24.3 (partition), +33.3 (top)
     - 0
     - +5.2 (partition), +8.7 (top)
     - 0
     - 0
     - 5,087 (partition), 7,665 (spine)
     - ``08_closing_run.rst``
   * - 16
     - partition testbench at its own ports, mutants and proofs (sign-off function checks)
     - bench, coverage, mutants, gatesim
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``09_release_1_1.rst``
   * - 17
     - both levels, ``make signoff`` with the release bars from a clean checkout (2d807fd)
     - sign-off (PASS both), own checks pass
     - +24.3 (partition), +33.3 (top)
     - 0
     - +5.2 (partition), +8.7 (top)
     - 0
     - 0
     - 5,087 (partition), 7,665 (spine)
     - ``09_release_1_1.rst``
   * - 18
     - ECO stage on the base's routed top: status packet clears ``err_sync`` (6 gates added, 2
       removed, 22 nets rerouted, 26 s)
     - ECO final database, frozen, equiv and rtl pass
     - +24.8 (top alone, before and after)
     - 0
     - +9.0 (top alone, FF, before and after)
     - n/a
     - 0
     - 7,665 (spine)
     - ``10_release_1_2.rst``
   * - 19
     - both levels, ``make signoff`` with the release bars from a clean checkout (af919d8), top on
       the ECO's layout
     - sign-off (PASS both, frozen passing), own checks pass
     - +24.3 (partition), +33.3 (top)
     - 0
     - +5.2 (partition), +8.7 (top)
     - 0
     - 0
     - 5,087 (partition), 7,665 (spine)
     - ``10_release_1_2.rst``
   * - 20
     - power estimate before routing against sign-off's power check, both levels (288471c)
     - estimate at ``4_1_cts`` and ``6_final``, sign-off power check (PASS both)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``11_power_estimate.rst``
   * - 21
     - both levels, ``make signoff`` with ``--record`` on the gated RTL with hold repair by delay
       cells (e0dd979)
     - sign-off (PASS both, partition 20.69 mW, spine 24.42 mW), own check ``part_utilization``
       failed
     - +35.2 (partition), +28.0 (top)
     - 0
     - +5.8 (partition), +8.7 (top)
     - 0
     - 0
     - 4,646 (partition), 6,895 (spine)
     - ``12_release_1_3.rst``
   * - 22
     - both levels, ``make signoff`` with ``--record``, top clock tree leaves on BUFx4 and BUFx8
       (4d0c964)
     - sign-off (PASS both, partition 20.69 mW, top 193.92 mW), own checks pass
     - +35.2 (partition), +50.4 (top)
     - 0
     - +5.8 (partition), +9.1 (top)
     - 0
     - 0
     - 4,646 (partition), 6,940 (spine)
     - ``12_release_1_3.rst``
   * - 23
     - both levels, ``make signoff`` with the release bars from a clean checkout (59a687c)
     - sign-off (PASS both with the release bars), own checks pass, hand-off views built and
       checked
     - +35.2 (partition), +50.4 (top)
     - 0
     - +5.8 (partition), +9.1 (top)
     - 0
     - 0
     - 4,646 (partition), 6,940 (spine)
     - ``12_release_1_3.rst``
   * - 24
     - four-lane derivative, first synthesis and the partition on its trial outline
       (129.6 x 95.04 um)
     - placement
     - -5.3
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,771.5 (partition at the floorplan)
     - ``13_four_lane_derivative.rst``
   * - 25
     - derivative partition on its frozen outline, sign-off with ``--record`` (sources of 8ab2dd1)
     - sign-off (PASS)
     - +30.5
     - 0
     - +4.8
     - 0
     - 0
     - 5,887.8
     - ``13_four_lane_derivative.rst``
   * - 26
     - derivative top on the block's M8 and M9 mesh, first sign-off, then three bump origins
       with ``--only ir``
     - sign-off (FAIL ``ir``, 2.56% to 1.89% on ``VDD``)
     - not kept
     - n/a
     - not kept
     - 0
     - 0
     - n/a
     - ``13_four_lane_derivative.rst``
   * - 27
     - derivative top with 2.0 um M8 and M9 straps on a 6.048 um pitch, sign-off with
       ``--record`` (bc26a60)
     - sign-off (FAIL ``electrical``, 2 pins over the slew limit)
     - +24.2
     - 0
     - +7.0
     - 0
     - 0
     - 7,048.0 (spine)
     - ``13_four_lane_derivative.rst``
   * - 28
     - derivative top with the route stage's second slew repair, ``--only
       electrical,slack,corners`` (6797680)
     - sign-off (PARTIAL, 3 of 3 passed)
     - +24.2
     - 0
     - +7.0
     - 0
     - n/a
     - n/a
     - ``13_four_lane_derivative.rst``
   * - 29
     - both tops with the return hold margin, ``--only slack,electrical,corners``, before commit
       488be04
     - sign-off (PARTIAL, 3 of 3 passed at each top)
     - +38.4 (block), +32.2 (derivative)
     - 0
     - +8.8 (block), +9.2 (derivative)
     - 0
     - n/a
     - n/a
     - ``13_four_lane_derivative.rst``
   * - 30
     - both tops with the return hold margin, ``--record`` (488be04), then both partitions again
       and ``--record --only power,levels`` at each top
     - sign-off (FAIL ``levels`` at first, then PASS)
     - +38.4 (block), +32.2 (derivative)
     - 0
     - +8.8 (block), +9.2 (derivative)
     - 0
     - 0
     - 7,423.7 (block spine), 7,548.9 (derivative spine)
     - ``13_four_lane_derivative.rst``
   * - 31
     - release 1.4 (548f3e6): ``make signoff`` and ``make signoff-l4`` with ``--release`` from a
       clean clone, then both hand-offs
     - sign-off (SIGNOFF PASS at all four levels)
     - +38.4 (block), +32.2 (derivative)
     - 0
     - +8.8 (block), +9.2 (derivative)
     - 0
     - 0
     - 7,423.7 (block spine), 7,548.9 (derivative spine)
     - ``13_four_lane_derivative.rst``
   * - 32
     - hold repair trace of release 1.4's layouts, both variants, tree stage rebuilt at 8 threads
     - trace
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - hold cells 1,307.1 (block top), 206.5 (block partition)
     - ``14_hold_repair.rst``
   * - 33
     - hold budgets with 30 ps and 40 ps on the partition inputs and the contract views, both
       variants, then no padding in hold repair, restitched chains and setup repair at the
       route stage
     - route
     - +22.2 (block top), +15.6 (derivative top), flow's own
     - 0
     - +5.2, +5.1 (tops), flow's own
     - 0
     - 0
     - hold cells 300.8 (block top), 301.5 (derivative top)
     - ``14_hold_repair.rst``
   * - 34
     - commit 42f0cc3 from a clean clone: ``make signoff`` and ``make signoff-l4`` with
       ``--record``, ``make eco-test``, ``make faults``
     - sign-off (SIGNOFF PASS at all four levels; bus plan FAIL)
     - +33.1 (block), +25.1 (derivative)
     - 0
     - +4.6 (block), +3.5 (derivative)
     - 0
     - 0
     - 6,574.5 (block spine), 6,471.2 (derivative spine)
     - ``14_hold_repair.rst``
   * - 35
     - finishing work on working builds at 8 threads: the checks' clock path credit, the split
       after the input port cell, the shift mode and scan hops, the load range (30, 25 and 20 fF),
       the contract's constant output arcs, and the partition-pin hold uncertainty removed
     - route, own checks
     - +9.0 (block partition), +27.0 (derivative partition), flow's own
     - 0
     - spine at the partition pins +3.3 (block), +1.8 (derivative), bus plan
     - 0
     - 0
     - partition loads 0.49 to 12.3 fF at the block's top
     - ``14_hold_repair.rst``
   * - 36
     - commit c821aea from a clean clone: ``make signoff`` and ``make signoff-l4`` with
       ``--record``, ``make eco-test``, ``make faults``
     - sign-off (SIGNOFF PASS at all four levels)
     - +30.0 (block), +30.7 (derivative)
     - 0
     - +4.4 (block), +2.6 (derivative)
     - 0
     - 0
     - 6,472.7 (block spine), 6,597.0 (derivative spine)
     - ``14_hold_repair.rst``
   * - 37
     - working layouts of commit 113cfa4 (reset fix) at 8 threads, both variants, with sign-off's
       ``slack``, ``crossings``, ``sdc``, ``constrained``, ``exceptions`` and ``placement``
     - route, sign-off checks
     - +22.4 (block), +19.3 (derivative)
     - 0
     - +2.3 (block), +2.3 (derivative)
     - 0
     - 0
     - 6,553.9 (block spine), 6,582.3 (derivative spine)
     - ``15_reset_ports.rst``
   * - 38
     - release 1.5: commit ae9046a from a clean clone, ``make signoff`` and ``make signoff-l4``
       with ``--release``, ``make faults``, ``make eco-test``, ``make handoff``
     - sign-off (SIGNOFF PASS at all four levels)
     - +22.4 (block), +19.3 (derivative)
     - 0
     - +2.25 (block), +2.29 (derivative)
     - 0
     - 0
     - 6,553.9 (block spine), 6,582.3 (derivative spine)
     - ``15_reset_ports.rst``
