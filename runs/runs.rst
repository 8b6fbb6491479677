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
