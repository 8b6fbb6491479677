Own checks on planted faults
============================

Every check that the project writes itself was run once on a good input and
once or more on a copy with one planted fault, to show that it can fail. You
run the whole set with ``make faults``, which calls
``tests/faults/own_checks.sh``. The script reads the routed layouts in
``build/part`` and ``build/top`` and never writes to them. Each fault goes
into a copy under ``build/faults``: a database edited by the layout tool, a
netlist, SPEF or DEF rewritten by a short filter, or a copy of the tree with
its own ``rtl`` folder. A case passes when the check's exit status and its
first matching message are the expected ones. A case stopped at its time
limit (``CASE_SECONDS``, 1800 s by default) fails. The script also lists the
files of both layout folders before and after the run, and fails if any of
them changed.

Run
---

The run was ``make faults THREADS=4`` in the checkout of the release run (commit 3043452), on
its routed layouts and sign-off reports, right after that run. All 34 cases ended as expected
and the layouts were unchanged (1,134 s). The summary is ``build/faults/summary.txt``.

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 10 38

   * - check
     - case
     - planted fault
     - expected
     - seen
   * - partition floorplan
     - ``part_good``
     - none
     - pass, exit 0
     - ``check: PASS build/faults/part_good/3_2_legal.odb``
   * - partition floorplan
     - ``part_pin``
     - ``ro_valid`` pin moved to the north edge
     - fail, exit 2
     - ``check: FAIL pins_spine_edge: 1283 signal pins, 1 off the spine edge {ro_valid at y 94.944}``
   * - top floorplan and scan
     - ``top_good``
     - none
     - pass, exit 0
     - ``check: PASS build/faults/top_good/3_2_legal.odb``
   * - top floorplan and scan
     - ``top_moved``
     - ``u_part3`` moved 2 um east
     - fail, exit 2
     - ``check: FAIL pair_1_column: x 117.504 and 119.504``
   * - top floorplan and scan
     - ``top_chain``
     - one spine flop's SI moved to another flop's SI net
     - fail, exit 2
     - ``check: FAIL chain_4: u_part0 to u_part7, then 410 spine flops net _08934_ feeds 0 scan ...``
   * - scan shift
     - ``scan_good``
     - none, both levels
     - pass, exit 0
     - ``checks: PASS scan shift of scupper through 8 chains``
   * - scan shift
     - ``scan_si``
     - one flop's SI given another flop's net
     - fail, exit 2
     - ``checks: FAIL NetlistError: chain 3: net _06499_ feeds 0 scan inputs []``
   * - scan shift
     - ``scan_se``
     - one flop's SE tied low
     - fail, exit 2
     - ``checks: FAIL 1 of 8 chains of scupper_part do not shift as traced``
   * - netlist reader
     - ``netlist_pin``
     - pin ``A`` of one buffer renamed ``AIN``
     - fail, exit 2
     - ``checks: FAIL NetlistError: BUFx12f_ASAP7_75t_L has no pin AIN``
   * - flat timing
     - ``flat_good``
     - none, func at SS
     - pass, exit 0
     - ``checks: PASS flat-func-slow: setup WNS 10.7 TNS 0.0 hold WNS 21.7 TNS 0.0 ps, 61118 of ...``
   * - flat timing
     - ``flat_late``
     - ``ro_valid`` nets at 2,000 times their capacitance
     - fail, exit 2
     - ``checks: FAIL flat-func-slow: setup WNS -8667.1 TNS -8667.1 hold WNS 21.7 TNS 0.0 ps, 61...``
   * - layout targets
     - ``targets_good``
     - none
     - pass, exit 0
     - ``checks: PASS targets``
   * - layout targets
     - ``targets_channel``
     - ``u_part6`` 8 um further east
     - fail, exit 2
     - ``checks: FAIL channel u_part4 to u_part6: 11.456 um, at most 10 um``
   * - layout targets
     - ``targets_slvt``
     - every LVT spine cell swapped to SLVT
     - fail, exit 2
     - ``checks: FAIL slvt_spine: 24868 of 56042 cells, 44.4%, at most 32%``
   * - placed top writer
     - ``placed_good``
     - none
     - pass, exit 0
     - ``checks: PASS wrote the placed top netlist and estimated parasitics``
   * - placed top writer
     - ``placed_view``
     - the partition's slow view missing
     - fail, exit 2
     - ``make[1]: *** [signoff/checks.mk:86: build/faults/placed_view/top_placed.v] Error 1``
   * - placed top writer
     - ``placed_def``
     - the placed top DEF missing
     - fail, exit 2
     - ``checks: FAIL cannot read build/faults/placed_def/top/3_2_legal.def``
   * - four-state reset check
     - ``xprop_good``
     - none
     - pass, exit 0
     - ``BENCH PASS``
   * - four-state reset check
     - ``xprop_valid``
     - reset of ``out_valid`` removed
     - fail, exit 2
     - ``BENCH FAIL xprop: 5 unknown outputs, 512 rows out``
   * - four-state reset check
     - ``xprop_count``
     - reset of the FIFO count removed
     - fail, exit 2
     - ``BENCH FAIL xprop: 0 unknown outputs, 0 rows out``
   * - egress FIFO checker
     - ``egress_good``
     - none, all 12 runs
     - pass, exit 0
     - ``egress: PASS every run``
   * - egress FIFO checker
     - ``egress_depth5``
     - FIFO of 5 entries
     - fail, exit 2
     - ``BENCH FAIL egress: cycle 1753: row written into a full egress FIFO (5 entries)``
   * - egress FIFO checker
     - ``egress_hold3``
     - hold raised at 3 entries
     - fail, exit 2
     - ``BENCH FAIL egress: cycle 1754: row written into a full egress FIFO (6 entries)``
   * - egress FIFO checker
     - ``egress_hold1``
     - hold raised at 1 entry
     - fail, exit 2
     - ``BENCH FAIL headroom: cycle 2077: only 3 rows left back to back after the drop at block ...``
   * - egress FIFO checker
     - ``egress_pop``
     - a pop that ignores ``out_ready``
     - fail, exit 2
     - ``BENCH FAIL egress: cycle 1750: 548 rows in and 544 out leave 2 in the FIFO, but its lev...``
   * - egress FIFO checker
     - ``egress_first``
     - ``out_first`` from the captured row, not the FIFO head
     - fail, exit 2
     - ``BENCH FAIL egress: cycle 929: row 1 left changed or out of order: out_first 0, expected 1``
   * - port clocks
     - ``port_clocks_good``
     - none, partition at SS
     - pass, exit 0
     - ``checks: PASS port-clocks-part-slow: 11 port groups of scupper_part measured``
   * - port clocks
     - ``port_clocks_spef``
     - empty SPEF
     - fail, exit 2
     - ``checks: FAIL port-clocks-part-slow: cannot read build/faults/port_clocks_spef/6_final.spef``
   * - port clocks
     - ``port_clocks_cut``
     - clock pin of ``u_engine.start_q`` cut
     - fail, exit 2
     - ``checks: FAIL port-clocks-part-slow: no clock reaches u_engine.start_q$_SDFF_PP0_/CLK``
   * - bus plan
     - ``bus_plan_good``
     - none
     - pass, exit 0
     - ``checks: PASS bus plan``
   * - bus plan
     - ``bus_plan_stage``
     - one more register before ``u_part5``'s ``sq_start``
     - fail, exit 2
     - ``bus: sq: latencies differ, [1, 2]``
   * - bus plan
     - ``bus_plan_slack``
     - one ``fn`` pin of ``u_part3`` at -50 ps in a timing copy
     - fail, exit 2
     - ``bus: fn u_part3: setup slack -120.4 ps on the spine side at fn_data[9], negative at 1 o...``
   * - bus plan
     - ``bus_plan_gated``
     - 100 registers fewer clocked in the shift timing copy
     - fail, exit 2
     - ``bus: shift SS: 100 of 61118 registers get no clock edge``
   * - bus plan
     - ``bus_plan_window``
     - ``u_part2``'s enables at -5 ps hold in a timing copy
     - fail, exit 2
     - ``bus: scan_en: u_part2: FF hold slack -5.0 ps at u_part2/part_q[1]$_DFF_P_/SE``

The egress cases run the bench in the simulator with the FIFO checker bound into the egress
station. Each planted copy runs only ``+test=headroom``, which holds ``out_ready`` low until the
FIFO is full. With hold raised at 1 entry the FIFO never overflows, and it is the bench that
fails, because fewer rows leave back to back after a stall than the headroom run requires.

An earlier run of the script, before the bus plan and port clock scripts were finished and on
an older layout, had two good cases failing: ``targets_good`` for want of a top sign-off report,
and ``bus_plan_good`` on three ``scan_en`` segments that the check then split against the
partition's own budget. Both were fixed in the checks, as run record 8 describes.

Not checked
-----------

- The summed IR drop was seen to pass but not to fail; no drop over 3% was planted.
- Flat timing and port clocks were faulted at SS only, flat timing in the functional mode and
  port clocks on the partition. Hold was faulted only in the bus plan's ``scan_en`` window.
- Scan shift faults were planted in the partition netlist only. The top's chains were broken
  only for the floorplan check.
- With the partition's slow view missing, the placed-top step fails, but its log holds no
  message about the view, because the make recipe sends the tool's error output to
  ``/dev/null``. Only make's error shows.
- The egress checker takes the FIFO depth from the RTL, so a smaller FIFO is seen only when the
  traffic fills it, as the headroom run does.
