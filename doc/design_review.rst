Scupper-VPC Design Review
=========================

The architecture was reviewed before any design work, from the requirements and the plan alone.
Each finding is a concrete case worked through the plan that shows a fault. The plan was changed
for every finding, and *Scupper-VPC Specification* holds the changed rules. Findings 11 and 12
come from the same kind of review of the symbol sync rules, and findings 13 to 18 from the review
of release 1.2's status packet and of the ECO stage that took it into the layout. Findings 19 and
20 come from the power measurement of release 1.2's layouts, and finding 21 from the ECO stage's
check of its own patch. Findings 22 to 25 come from the review of release 1.3 and from the
four-lane derivative's layouts, and findings 26 to 35 from the review of release 1.5's hold budgets
and of the top's repair against them, and finding 36 from the bus plan of its first sign-off run.
Findings 37 to 47 come from the finishing review of release 1.5: the spine's share as the timer
times it, the shares summed against flat slack, the partition outputs at both ends of their load
range, the scan hops judged between two budgets, and the derivation of the partition-pin hold
uncertainty on the released sources. Finding 48 comes from a review of the reset's assertion at
the top's ports.

Each row names the test or run that covers the finding and its result in the closing run
(``runs/08_closing_run.rst``), or, from finding 13 on, in the release run that made the change
(``runs/10_release_1_2.rst``, ``runs/12_release_1_3.rst``, ``runs/13_four_lane_derivative.rst``,
``runs/14_hold_repair.rst``, ``runs/15_reset_ports.rst``).
Testbench runs are those of the top-level testbench (``tb/scupper_tb.sv``), selected by
``+test=NAME``, and run in the ``bench`` check of each sign-off run. Every testbench run compares
every emitted row with the reference model and checks it against its mask. RTL assertions are armed
in every testbench run. Rows 29 and 32 were open in part until findings 40 and 42 closed them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - no.
     - failing case
     - severity
     - fix
     - test or run
     - result
   * - 1
     - At 4 lanes and N = 4, update 1 reads two powers a cycle while pass 1 already returns
       powers for update 2. The engine would need four powers a cycle and the scale memories 150%
       of their ports. Run one after the other, a block takes about 1,575 cycles, over the bound
       of 1,536.
     - high
     - Update 1 of the next block runs during the emit pass, paced tone by tone behind the emit
       reads. A pass starts only when its powers reach the engine after the previous update's
       last input.
     - ``workload`` run, figure ``block_cycles`` against 6,144 / LANES. RTL assertions of one
       access per memory port per cycle and of one update feeding the engine.
     - passes: ``workload`` gives 2,104 cycles a block at 2 lanes (4,208 against 6,144)
   * - 2
     - The safe rule applied to squares of truncated values breaks the mask. With N = 2, a line
       of sixteen coefficients of 19 and A = 3, among diagonal lines of 1000 and A = 100, emits
       power 15 above 9. Two coefficients of 20 with scales of 0.5475 and A = 14 emit 200 above
       196.
     - high
     - Measured parts are rounded away from zero and the power up, emitted parts are truncated,
       and the update and the inverse square root round down. The specification proves the
       bound.
     - Both cases in ``tests/cases`` (``cases`` run). The model's exhaustive inverse square root
       check and random mask check.
     - passes: ``cases`` run; model checks pass in ``make model``
   * - 3
     - In an emit pass in lockstep at 4 lanes, partitions 5 to 7 drive rows that the next tone
       has already partly overwritten. At 2 lanes every partition but partition 0 does.
     - high
     - Partition p delays its emit-pass work by 2p cycles, taken from ``part_id``.
     - Exact row comparison in every run at 2 lanes, and the same twelve runs on a copy with
       4 lanes (run record 5).
     - passes at 2 lanes; 4 lanes passed once on a copy (run record 5), not rerun
   * - 4
     - A mask or control packet sent just after a block's rows changes that block or not,
       depending on input gaps and ``out_ready`` stalls.
     - high
     - A packet applies to every block whose last row is accepted after it. The mask word and
       count are latched per bank at the seal, and the decoder takes nothing after the last row
       until the block's update 1 has read its powers.
     - ``packets`` run: one stream with the packet early, after a 20-cycle gap and under an
       ``out_ready`` stall, which must give equal rows.
     - passes
   * - 5
     - Fill powers of the next block reach the single-port row-norm memory while update 1 reads
       it. A continuous stream from reset gives about 8 collisions, and a long ``out_ready``
       stall overwrites all 512 powers of a block.
     - high
     - The decoder stops after each block's last row until that block's update 1 has read its
       last power, and update 1 starts only when all 256 fill words are in.
     - ``stream`` run (continuous from reset) and ``backpressure`` run (a long stall with the
       stream running). RTL assertion on the row-norm memory port.
     - passes
   * - 6
     - Hold froze the pass engines but not the broadcast writes, lanes and emit buffer. With
       ``out_ready`` low early in an emit pass, scale words are lost and rows leave with stale
       scales or overwritten.
     - high
     - Hold stops the whole read side of every partition in one cycle, and never the broadcast
       writes, the power capture or the update engine. Update 1 of the next block waits at its
       pacing gate.
     - ``backpressure`` run: ``out_ready`` falling in each of the first 300 cycles after a
       block's first egress row, at N = 1 to 4, over two seeds, at 2 lanes and on a copy with
       4 lanes. ``headroom`` run: ``out_ready`` low for 10 cycles at each of the 16 line slots,
       at N = 1 and 4. The egress FIFO checker of ``make egress`` in every run.
     - passes at 2 lanes; 4 lanes passed once on a copy (run record 5), not rerun
   * - 7
     - ``in_first`` on the row of tone k, line 1 gives partition 0 three rows in three cycles,
       and its fill meter pairs an old power with a new one.
     - medium
     - The decoder holds the restart row until the intakes have drained, and a drop marker
       clears the intakes and fill meters.
     - ``restart`` run: ``in_first`` at each of the 16 line positions and on a block boundary.
     - passes
   * - 8
     - At 2 lanes the cell area gives a partition width of about 91 to 93 um under its 95 um
       height, so the long side is no longer on the spine.
     - medium
     - The outline is frozen at the chosen ``LANES``, and the floorplan check fails when the
       width is not larger than the height.
     - Cell area of the first synthesis. Floorplan check, seen failing once on a square outline.
     - passes: 26,549 cells in the release run, outline 114.048 x 95.04 um; the check's failure
       is in run record 2
   * - 9
     - The spine needs about 21,000 cells, not 14,000, and the hub and egress station fill 94%
       of a 48 x 60 um region.
     - medium
     - An east column of about 85 um. The spine estimate is corrected from the first synthesis.
     - Cell counts per level from the first synthesis, and the placed density map.
     - passes: spine placed and routed in its column
   * - 10
     - The fallback of a register at every pair gives latencies of 2 to 5 cycles when chained,
       and no gain when fed in parallel.
     - medium
     - The fallback is a mid-spine station for the far pairs and a matching register at the
       source end for the near pairs, latency 2 everywhere.
     - Bus plan (own check): latency at every placement, and the worst slack of every segment
       from flat routed timing.
     - passes: latency 1 to all eight partitions on every bus, every segment at +12.0 ps or more
       in the release run (``doc/bus_plan.rst``)
   * - 11
     - A row without ``in_first`` at a symbol start, after reset or after tone 2047 line 15, had
       no defined outcome. Taken as the next row position, it shifts every later row of the
       symbol and puts ``out_first`` on the wrong row.
     - medium
     - While the decoder waits for a symbol it accepts and discards rows until one has
       ``in_first``, still processes packets, and sets ``err_sync`` for each discarded row.
       Discarded rows are never emitted.
     - ``sync`` run: rows without ``in_first`` after reset and after a symbol's last row, with
       packets among them.
     - passes
   * - 12
     - A restart shortly after line 2p + 1 of a tone leaves its fill power in the meter or on
       the return bus when the drop marker clears the hub's count. The power is then counted for
       the new block, and update 1 starts before that block's last fill word is in.
     - high
     - The fill bus carries ``fn_part`` and ``fn_tone``, and the hub writes the row-norm memory
       at that address. The drop marker goes out only DROP_WAIT cycles after the last row, once
       every fill power in flight has been captured, and the hub clears its count with it.
     - ``restart`` run at every line position. RTL assertion in the hub that no fill power is
       captured within FILL_LATENCY cycles of a drop marker, seen to fire with DROP_WAIT cut to 2.
     - passes
   * - 13
     - A host that has seen one sync error must reset the block to clear ``err_sync``. The reset
       returns every mask word to 0xFFFF and N to 4 and loses the symbol in progress, so the host
       reloads 64 mask packets and the control packet to clear one status bit.
     - medium
     - A status packet (``in_kind`` = 3) with ``data[0]`` = 1 clears ``err_sync`` and nothing
       else, in order with the other transfers (release 1.2, an ECO on the routed top).
     - ``sync`` and ``restart`` runs of the ECO's bench: a clear after an earlier and before a
       later error, during a restart with its rows still dropped, while waiting for
       ``in_first``, as the first transfer after reset, and with the clear bit low. ``err_sync``
       is checked in every cycle of every run.
     - passes; both runs fail on the release 1.1 RTL
   * - 14
     - The interface promised an input stall of at least 24 cycles in a restart. A restart row
       that follows 23 or more idle cycles ends its restart in 2 cycles, and a clear behind it
       acts at once.
     - medium
     - The interface states the stall as lasting until 24 cycles after the last row that went to
       the partitions, which can be 2 cycles.
     - ``restart`` run of the ECO's bench, whose restart window follows rows back to back.
     - passes
   * - 15
     - The time to a clear's effect was tied to the decoder taking the transfer, which the ports
       do not show. A clear behind a seal wait with ``out_ready`` low acted 1,594 cycles after it
       was accepted.
     - low
     - The interface adds that the decoder has taken a transfer once two later transfers have
       been accepted. The bench checks that bound and an idle rule in every cycle.
     - every run of the ECO's bench
     - passes
   * - 16
     - The ECO stage tells changed cones by values over 2,048 patterns. A change seen in few
       patterns (``quiet >= 22`` against ``quiet >= 23``) looks unchanged, and a base net whose
       value is 1 in few patterns can stand for a different rare function.
     - medium
     - Nets whose value differs from a constant in fewer than 16 patterns are copied, never
       taken over. A missed change is left to the sign-off ``equiv`` check against the new
       netlist, which fails the ECO's layout.
     - ``equiv`` and ``rtl`` of the ECO's sign-off run
     - passes; finding 21 stops rare changes before layout
   * - 17
     - The stage counted only the nets that it gave to the router, while the router also rewired
       5 untouched base nets. The last report kept the repair's partition margins, so setup read
       1.2 ps worse than before for no change.
     - low
     - Nets rerouted are counted by comparing every net's wire length with the base's. The
       margins are removed before the last report.
     - ECO stage report, ``frozen`` figure ``nets_rerouted``
     - passes
   * - 18
     - The new gates were placed at the mean of every pin of the base nets that they take over,
       so one gate sat 66 um from its register. The ``[frozen]`` list of removed cells was
       copied by hand.
     - low
     - A taken-over net counts by its driver alone. ``make eco-final`` fails when the committed
       ``[frozen]`` list differs from the stage's report.
     - ECO stage report; ``frozen.ok`` step of ``make eco-final``
     - passes
   * - 19
     - On the workload the partition drew 23.70 mW against the release's 21.3 mW. Its 2,668
       registers with enables in the fill meter and the lanes were flops clocked in every cycle
       behind a hold multiplexer, about 1.4 uW each, while the fill meter loads in about 11% of
       the cycles.
     - medium
     - Every wide data register that loads under an enable is clocked through
       ``gated_register``: 65 gates more, 74 in all, for 2,813 registers. The output words
       ``fn_data`` and ``pn_data`` keep their reset, because their gates open on a report and
       while the word is not zero. Sign bits, tags and counters keep the free clock.
     - sign-off ``power`` goal of the partition, ``equiv``, ``rtl``, ``gatesim``, partition
       bench, coverage and mutants
     - 20.69 mW, passes
   * - 20
     - The spine's own cells drew 27.4 mW against 24.4 mW. The update engine's 2,039 registers
       with enables drew 3.0 mW, clocked in every cycle, while its valid bits are set in about
       47% of the cycles. The hub's write queue and norm capture lost 0.5 mW the same way.
     - medium
     - The data registers of the update engine, of the inverse square root lanes, of the norm
       capture and of the write queue are clocked through clock gates, one for each load
       condition: 50 gates for 2,401 registers. Registers with a reset are unchanged.
     - sign-off ``power`` goal of the top, ``equiv``, ``rtl``, ``gatesim``, top bench, coverage
       and mutants
     - spine 23.92 mW, passes
   * - 21
     - The ECO stage left a change that its 2,048 patterns did not show to the sign-off ``equiv``
       check after layout, so such a change reached the routed top unpatched.
     - medium
     - Before any layout work the stage writes the base's netlist with the patch applied and
       proves it equal to the new netlist with the equivalence checker. A difference or an
       undecided result stops the stage.
     - ``make faults`` case ``eco_equivalence`` (a last-block compare changed from 63 to 62 stops
       the stage), ``make eco-test``
     - passes
   * - 22
     - The bus plan placed the partition's output hold requirement at the mean clock arrival of
       its registers and split at the output driver, while the partition is signed off from the
       constraint helper's reference register, whose early arrival is 9.8 ps before that mean at
       FF. Split at the port, the spine took up to 19.0 ps more than its hold share at
       ``u_part6``, because the top's hold repair saw the partitions' real output times.
     - medium
     - Both the bus plan and the port clock check split at the port from each instance's
       ``clk`` pin arrival, and the port clock check fails where either side takes more than
       its share. The top's hold repair keeps 75 ps at the return buses' capture registers,
       with the OR merge's shared nets held.
     - ``make checks-port-clocks``, ``make checks-bus-plan``, ``make faults`` cases
       ``port_clocks_spine`` and ``port_clocks_share``
     - spine hold share at least +41.8 ps at the near pairs, passes
   * - 23
     - On the four-lane derivative's top the ``out_*`` port buffers at the east edge dropped
       2.56% on ``VDD`` against 2.0%, 44 um east of the last ``VDD`` bump column, and no bump
       origin brought both rails under the limit on the block's mesh.
     - medium
     - The derivative's M8 and M9 straps are 2.0 um wide on a 6.048 um pitch, and its bump
       array is centred on the die.
     - sign-off ``ir`` of ``scupper_l4``
     - 1.71% (``VDD``), 1.80% (``VSS``) in the release 1.4 run, passes
   * - 24
     - The top's route stage repaired hold after slew, and one of its delay cells drove an
       egress register at 0.3218 ns against the 0.32 ns limit in the derivative.
     - low
     - The route stage repairs slew again on the hold repair's cells, then hold at the ends
       that this left short.
     - sign-off ``electrical`` of ``scupper_l4``
     - passes; the block's layout is unchanged by it
   * - 25
     - The ECO stage's default sign-off configuration froze nothing, so a default run would not
       have judged an ECO against its routed base.
     - low
     - ``ECO_CONFIG`` has no default, and ``make eco-final`` stops unless the configuration has
       or includes a ``[frozen]`` table.
     - ``make eco-test``, and ``make eco-final`` without a configuration or with one that
       freezes nothing
     - stops as intended; the test passes
   * - 26
     - The partition's own repair reads an output's ``-max`` from the reference register's early
       clock arrival and its ``-min`` from the late one, and the sign-off timer the other way
       round. Budgets taken from the partition's session split each return bus 15.3 ps (FF) to
       23.4 ps (SS) away from the port clock check, and at SS the derivative's near pair would
       have taken up to 2.8 ps of the partition's hold share.
     - high
     - The view session writes only the reference register's early and late arrival, and the
       contract writer counts every budget from them in the sign-off timer's reading, a maximum
       from the late arrival and a minimum from the early one, with the constraints' own numbers.
     - ``make checks-port-clocks`` at both corners on the layouts of both variants;
       ``flow/contract_view.py`` fails on an unparsed or doubled port delay
     - on commit 42f0cc3's layouts the partition's session and the contract agree at the pins (116.9 ps at the leaf against 116.0 ps at the pin for ``ri_data[39]`` at FF); the writer fails on a doubled or unparsed delay (seen)
   * - 27
     - The contract's early output arcs took the hold uncertainty off a required time that
       already held the partition's, and the top derates a view's arcs as cell delays (309.5 ps
       timed as 324.9 ps), so the spine's returns were asked 10 ps more hold and 15 ps less setup
       than their budgets.
     - medium
     - Output arcs equal the budget's required times divided by the top's early and late cell
       derates. Input checks, which are not derated, take the top's uncertainty off.
     - ``make checks-port-clocks`` at both corners
     - return segments on the spine's side at least +55.3 ps setup at SS and +8.0 ps hold at FF on commit 42f0cc3's block layouts, passes
   * - 28
     - The setup repair also mends hold, and with the contract corners loaded it put 251 delay
       cells on the merged return nets at the global route, where all eight partitions pay for
       them and the far pair's ``fn_*`` setup had 13.1 ps.
     - medium
     - Both the setup and the hold repair hold the merge's shared nets.
     - flat timing segments at SS on the far pair's returns
     - far pair's ``fn_*`` at +115.6 ps (``u_part0``) and +108.8 ps (``u_part1``) on the spine's side at SS, passes
   * - 29
     - The partition is signed off at 10 fF on each output, but the top's return pins carry
       0.2 to 25 fF, which moves the output arcs by up to 13 ps (FF, early) and 49 ps (SS, late).
       Constant contract arcs would hide that.
     - medium
     - The contract keeps the slopes of the partition's own tables over load and clock slew,
       shifted to the budget at 10 fF. Nothing judges the partition's side of a bus at the top's
       real loads yet.
     - flat timing segments on every bus at both corners
     - closed by finding 40: every return segment passed at both corners on commit 42f0cc3's block layouts, and the partition is now signed off at both ends of the load range that ``make checks-port-loads`` holds the top to
   * - 30
     - The ECO stage repaired on the real views with margins sized for minimums of 0 ps, which
       let a patched return path take up to 40 ps of the partition's hold share unseen.
     - medium
     - The ECO stage loads the contract corners beside the real ones and keeps no margin at the
       partition pins.
     - ``make eco-test``
     - ``make eco-test`` passed on commit 42f0cc3's layouts (708 s)
   * - 31
     - No report showed the contract corners, so a repair that missed a budget left no figure
       (-86.1 ps on ``u_part1/sb_data[39]`` behind a real corner's -48.0 ps).
     - low
     - The stage figures of the repair stages give the contract corners' worst setup and hold.
     - the top's stage figures
     - the stage figures give ``setup_slow_contract_wns`` and the rest; the derivative's global route showed -38.9 ps there on one layout, which led to the route stage's setup repair
   * - 32
     - The port clock check judges the buses but not the new ``scan_in`` and ``scan_out``
       minimums, so the top's side of each chain hop is never judged against them.
     - low
     - Not done. The hops are timed whole by flat shift timing at both corners and by each
       partition's sign-off.
     - flat timing, shift mode, both corners
     - closed by finding 42: flat shift timing passed at SS (+13.6 ps hold) on commit 42f0cc3's block layouts, and the port clock check now judges every hop
   * - 33
     - The first derivation of the minimums took its figures from placement estimates and the
       partition's own reading, and argued that the spine's broadcast delay sits on shared
       trunks; in the layouts it sits on single-partition branches.
     - low
     - The input minimums were chosen from two layouts of each variant, and the specification
       gives the counts and the measured cause.
     - the minimum runs of ``runs/14_hold_repair.rst``
     - block 30 ps, derivative 40 ps
   * - 34
     - ``scan_en`` is held by case analysis in both modes and ``part_id`` is tied at the top, so
       the minimums given to them are never timed.
     - low
     - The specification says so; they keep the functional inputs' row.
     - none needed
     - stated
   * - 35
     - A stage that asked for the contract views with one corner loaded would have repaired on
       the real views without a message.
     - low
     - The session stops with a FAIL line.
     - a session with one corner and the contract asked for
     - stops with "the partitions' budget views need both corners"
   * - 36
     - With the contract alone, the top's repair showed at least +5 ps of hold at every partition
       pin, but the bus plan found the spine 12.0 ps short on ``ri_*`` at ``u_part3`` and 12.5 ps
       on ``sb_*`` at ``u_part6`` (commit 42f0cc3). The check anchors the spine's hold share on the
       late clock arrival at the partition's ``clk`` pin, and the timer credits the clock path
       that both sides share.
     - high
     - The top's hold repair gives the partitions' clock pins 20 ps of hold uncertainty beyond
       the clock's 10 ps in the block and 35 ps in the derivative, whose spine was up to 29.9 ps
       over its share.
     - ``make checks-bus-plan`` on layouts built with it
     - block: bus plan passed, spine hold at the partition pins at least +7.0 ps at FF (top at
       8 threads on a partition built at 7); derivative: port clock check passed at both corners, spine hold at
       the partition inputs at least +21.4 ps at FF (working build, 7 threads). Superseded by
       findings 37 and 46: the uncertainty is gone, and the derivative's layouts behind it had
       read the block's contract views (finding 44)
   * - 37
     - The port clock check and the bus plan counted the spine's share at a partition input from
       the clock at the partition's ``clk`` pin with no credit for the clock path that the
       launching register and that pin share, which the timer gives. The spine's hold share was
       judged up to the credit short (6.1 to 22.5 ps at SS on a working block layout), and the
       top's repair was given extra hold uncertainty to agree with the check.
     - high
     - Both count the spine's share of an input with the credit: the spread between the late and
       early clock at the last pin that the register at the far end and the ``clk`` pin share,
       the least over the pin's far registers. An output's flat required time holds it already.
       The test is the sum: at every partition pin the two shares must add up to the flat slack
       through the pin, at SS and FF, setup and hold, in both modes.
     - ``make checks-port-clocks`` on the layouts of both variants; fault case
       ``port_clocks_sum`` (a partition slack 20 ps too high at one pin)
     - on the record run's layouts (commit c821aea) the port clock check and the bus plan pass in both variants, at both corners and in both modes, with credits of 9.6 to 17.4 ps at FF in the block; on a working layout the credit equalled the timer's own at every pin compared; the sum case fails in the record run's ``make faults`` (38.5 ps over)
   * - 38
     - The sum test found the shares at a partition input up to 45.2 ps over the flat setup slack
       at SS (``ri_data[422]`` at ``u_part7``, working block layout): the partition's own session
       times its port buffer with the sharp edge of its constraints' driver, and the top's wire
       delivers a slope up to ten times slower.
     - high
     - Inputs are split after the port buffer in both checks and in flat timing's segments, and
       the contract's input checks keep the partition's own change over the data pin's slope, so
       the top's repair pays for a slow slope.
     - ``make checks-port-clocks`` at both corners and modes
     - the sums lie between 6.7 ps over and 63.9 ps under the flat slack in the block and 6.2 ps over and 60.4 ps under in the derivative; the five ``scan_in`` pins whose port cells hold repair had made delay cells are split after them since commit 750a07a
   * - 39
     - A first version of the credit also added it to an output's share, whose flat required
       time already holds it: the shares at ``fn_data[63]`` of ``u_part6`` summed to 20.7 ps over
       the flat hold slack.
     - medium
     - The credit is added to arrivals only.
     - the sum test
     - outputs' sums lie at or above the flat slack on every later layout
   * - 40
     - Partition outputs were signed off at 10 fF while the top loads them with 0.5 to 21 fF
       (finding 29), and the contract's output arcs kept the partition's slope over load, so the
       top's repair could spend the partition's own time at a light load.
     - medium
     - The partition is signed off at 0.1 fF for its early times and 20 fF for its late times,
       in both modes and variants; the contract's output arcs are the budget at every load and
       limit each output to 15 fF; ``make checks-port-loads`` compares every output's load at the
       top with both ends; ``flow/contract_view.py`` fails on any other load form.
     - ``make checks-port-loads`` at both corners; fault cases ``port_loads_max``,
       ``port_loads_min`` and ``contract_load``
     - both partitions pass sign-off at the range; the tops' loads are 0.51 to 11.00 fF (block) and 0.50 to 11.75 fF (derivative) on the record run's layouts; the three cases fail as planted (seen)
   * - 41
     - At 30 fF the derivative's partition missed setup by 0.3 ps at the route: the hold repair
       slowed output paths, whose hold is judged at the lightest load, to within the setup
       repair's margin, and the heaviest load took the rest.
     - medium
     - The range ends at 20 fF; the partition's hold repair keeps the 10 ps setup margin, and its
       setup repair runs again after it at the global route.
     - partition sign-off ``slack`` of both variants
     - partition setup +20.3 ps (block) and +36.9 ps (derivative) at sign-off in the record run
   * - 42
     - The scan hops between partitions and the chains' ends were not judged against the
       ``scan_in`` and ``scan_out`` budgets (finding 32), and the shift mode's maximums (4,000 ps
       on both) left no time for the wire of a hop: a partition's ``scan_out`` was promised 6,000
       ps after the edge and the next ``scan_in`` expected by 4,000 ps.
     - medium
     - The port clock check judges every hop in the shift mode at both corners between the two
       budgets, from the first partition's promise and ``clk`` pin to the second's budget and
       ``clk`` pin, with the credit of the clock path the two pins share, and the chains' ends
       against the top's pins. The partitions' shift maximums are 6,000 ps on ``scan_out`` and
       4,500 ps on ``scan_in``, which leaves 500 ps for a hop's wire.
     - ``make checks-port-clocks`` (shift runs); fault cases ``port_clocks_hop``,
       ``port_clocks_scan_out`` and ``port_clocks_scan_in``
     - every hop passes at both corners on the record run's block layouts, the top's part of a hop keeping at least +23.4 ps of hold at FF, the first ``scan_in`` +8.2 ps and the last ``scan_out`` +16.4 ps; the three cases fail with their messages on a working layout (seen)
   * - 43
     - ``make faults`` ran its cases ahead of the sign-off reports that two of them read (commit
       42f0cc3's ``targets_good``).
     - low
     - ``make faults`` depends on both levels' sign-off reports and stops where one is missing or
       older than its layout.
     - ``make faults`` without the reports
     - stops with "sign the level off first" (seen)
   * - 44
     - The four-lane derivative's top read the block's contract views: the variant's sub-make did
       not take the contract paths out of the environment, so the derivative's repair met the
       block's 30 ps input minimum and not its own 40 ps, and a derivative built alone would not
       have found them. The derivative's 35 ps of extra hold uncertainty (finding 36) was set on
       such layouts.
     - high
     - The contract paths follow the variant like the other views, and the top's repair stages
       stop if their contract views are not those of their own partition build.
     - ``make top-final-l4`` after the block's build
     - the derivative's contract log names ``build/l4/part``; a repair stage given another
       build's views stops (seen). A first version stopped at parse time, which also stopped the
       makes that four fault cases run with a PART_DIR of their own; it now runs in the repair
       stages alone
   * - 45
     - The port clock check's shift session times the flops behind the clock gates, counted from
       the reference register that the constraints' helper picks among the flops that the held
       gates leave clocked; the partition's own hold there read 1.3 ps short behind ``ri_*``
       where sign-off found +2.7 ps.
     - low
     - In the shift mode the check gives the partition's own slack for the sums and leaves its
       judgement to sign-off.
     - partition sign-off ``slack`` in the shift mode
     - stated in the specification
   * - 46
     - With the credit in both checks, the extra hold uncertainty at the partitions' ``clk`` pins
       (finding 36) had no cause left, and was derived again on layouts of the released sources.
     - medium
     - The uncertainty is removed: the repair keeps the clock's own 10 ps at the partitions' ``clk`` pins.
     - port clock check and bus plan on layouts at ``THREADS=8`` of both variants
     - passes without it: spine hold at the partition pins at least +3.3 ps (block) and +1.8 ps (derivative) at FF, on layouts at ``THREADS=8`` that the record run of commit c821aea reproduced byte for byte
   * - 47
     - The contract's input checks count the budget at the pin from a sharp edge with no driver,
       while the partition's sign-off and the port clock check count it after the constraints'
       driving cell. A top that meets the contract exactly is short in the check's hold reading
       by that cell's delay and the slope it gives: the repair's contract hold at FF read +4.3 ps
       (block) and +4.8 ps (derivative) where the check found +3.3 ps and +1.8 ps.
     - medium
     - Not done. The view session can write each input's driver delay and slope beside the
       reference register's arrivals, for the contract to count from.
     - port clock check, functional mode at FF
     - open: both variants pass on the record run's layouts with the margin that the repair keeps
   * - 48
     - ``rst_n`` falls 20 ps before edge k. The synchronizer clears at once, and its output went as
       plain data into the reset terms of the flops behind ``in_ready``, ``out_valid``,
       ``out_first`` and ``err_sync``, so it changed inside their setup window. At edge k each could
       keep its value or go metastable, and a neighbour sampling the port at edge k + 1 could see
       an unresolved value.
     - high
     - Only the reset tree's trunk register samples the synchronizer. The four port flops take
       their reset from the trunk register and fall at the second edge after ``rst_n`` falls, one
       edge before the units behind the ports are reset. The reset crossing lists three stages.
     - testbench checks the four outputs low from the second edge of a reset; sign-off
       ``crossings``
     - fixed. A zero-delay testbench cannot show the window, so the bench passed 15 of 15 runs
       before the fix and after it. ``crossings`` passed with three stages in the release run of
       commit ae9046a, in both variants (``runs/15_reset_ports.rst``)
