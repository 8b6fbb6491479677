Scupper-VPC Integration Notes
=============================

Scupper-VPC is delivered as one hardened top level, ``scupper``, that holds eight copies of one
hardened partition, ``scupper_part``, along a spine strip. Rows enter on the west edge and leave
on the east edge, both on 512-bit valid/ready streams with one clock, ``clk``, of 941 ps. These
notes give you what you need to place the top in a chip and to place the partition again in a
derivative. The behaviour at the ports is specified in *Scupper-VPC Interface*, and the
floorplan, clocking and budgets are derived in *Scupper-VPC Specification*.

Every figure here was measured on the routed layouts of the release 1.4 run (commit 548f3e6,
``build/part`` and ``build/top``) unless the text names another run, and the command given with
it regenerates it from the current layouts.

Outline and pins
----------------

=================  ===========================  ===========================  ====================
item               top level ``scupper``         partition ``scupper_part``   note
=================  ===========================  ===========================  ====================
outline            556.416 x 250.290 um         114.048 x 95.04 um           partition fixed
                                                                             at RTL freeze
signal routing     M2 to M7                     M2 to M6                     every third M6
                                                                             track of the
                                                                             partition is free
supply routing     M1, M2 and M5 to M9          M1, M2, M5 and M6
signal pin edges   west and east, within the    south edge in R0, which
                   spine strip (y 96.072 to     faces the spine
                   154.072 um)
signal pin layers  M4 and M6, alternating       M3 and M5, alternating
pin spacing        0.110 um west, 0.111 um      0.087 um
                   east
supply pins        M9 straps                    M6 straps, 14 a rail
=================  ===========================  ===========================  ====================

The top's pins are grouped from the south end of each edge as listed below. Each group is in bit
order.

=====  ================================================================================
edge   groups, south to north
=====  ================================================================================
west   ``in_data``, then ``in_first``, ``in_kind``, ``in_ready``, ``in_valid``, then
       ``err_sync``, then ``clk``, ``rst_n``, then ``scan_en``, ``scan_in``
east   ``out_data``, then ``out_first``, ``out_ready``, ``out_valid``, then ``scan_out``
=====  ================================================================================

The partition's 1,283 signal pins run along its spine edge from west to east in these groups:
``ri_*``, ``sb_*``, ``sq_*``, then ``clk``, ``rst_n``, ``part_id``, ``scan_en``, ``scan_in``,
``scan_out``, then ``ro_*``, ``pn_*`` and ``fn_*``.

Power
-----

Both levels have one supply pair, ``VDD`` and ``VSS``, at 0.70 V for the typical corner that
the IR analysis uses. The partition's grid ends in M6 straps, which are its power pins. The top
crosses them with M7 straps and feeds everything from an M8 and M9 mesh.

=======  =====  ==============================  ======  =========  ================================
level    layer  use                             width   pitch      note
=======  =====  ==============================  ======  =========  ================================
part     M1 M2  rails along the rows            0.018   0.54
part     M5     straps                          0.120   5.184
part     M6     straps and power pins           0.288   6.912      horizontal, full width
part     M4 M5  vias onto the SRAMs' M4 pins                       from the M5 straps above
top      M1 M2  rails along the rows            0.018   0.54
top      M5     straps in the strip and column  0.120   10.368
top      M6     straps in the strip and column  0.288   12.096
top      M7     straps over the whole die       0.544   6.048      meet the partitions' M6
top      M8 M9  mesh                            1.600   12.096     M9 carries the bumps
top      M5     over the hub SRAMs              0.312   2.592
=======  =====  ==============================  ======  =========  ================================

Widths and pitches are in um, and a pitch is that of one rail. Where M6 meets M7 the via arrays
have a cut pitch of 0.078 um, and where M8 meets M9 one of 0.114 um, because the default arrays
break the cut spacing rules.

The static IR analysis assumes a flip-chip bump array on M9. Each rail has bumps on a 50 um
pitch, and the ``VSS`` bumps are offset by 25 um in x and y from the ``VDD`` bumps. A bump is a
16 um pad, fed as five points 4 um apart along every M9 strap of its rail under the pad.

=======  ==========================  ======================  =====
rail     bump centres in x (um)      bump centres in y (um)  bumps
=======  ==========================  ======================  =====
``VDD``  25, 75, ..., 525            25, 75, ..., 225        55
``VSS``  50, 100, ..., 550           50, 100, 150, 200       44
=======  ==========================  ======================  =====

If your bump map differs from this one, the top's drop below does not hold, and you must run the
analysis again with your bumps as the sources of the top's sign-off configuration.

The 3% limit on the static drop of each rail is shared between the levels, because their drops
add: 1.0% for the partition, fed at its M6 pins, and 2.0% for the top, fed at the bumps. The
analysis takes 2 mW for each 256x128 and 64x256 SRAM, 1.5 mW for the 256x64 and 1 mW for each
128x64, and the logic's power from the activity of the testbench's workload.

=======  ===============  ================  ==============  ====================================
rail     partition        top               sum, limit 3%   worst place at the top
=======  ===============  ================  ==============  ====================================
``VDD``  0.485% (3.4 mV)  1.594% (11.2 mV)  2.079%          the hub's master scale SRAM,
                                                            ``u_hub.u_scale`` (548.0, 214.9 um)
``VSS``  0.475% (3.3 mV)  1.221% (8.6 mV)   1.696%          east edge, by the ``out_*`` port
                                                            buffers (555.8, 157.1 um)
=======  ===============  ================  ==============  ====================================

Each level's drop comes from the ``ir`` check of that level's sign-off run, and
``make checks-targets`` adds the two levels' drops per rail from the levels' sign-off reports. The
partition's worst point is at its scale memory. The top's worst point on ``VDD`` lies about
23 um east of the last bump column, so your bumps should cover the east edge at least as well.

Clock
-----

There is one clock, ``clk``, in both modes, with no generated clocks. Each level builds its own
tree, and the top balances its tree to the partitions' register arrivals. The SRAMs are clocked
early on purpose, about 39 ps before the registers in the partition at SS.

``clk`` may stop in either phase for any time, and the design goes on at the next edge with its
state kept.

The table gives the insertion delay from the ``clk`` pin to the registers, midway between the
early and late arrival, as ``make checks-port-clocks`` measured it on each level of the block with
extracted parasitics in the release run of commit ae9046a. It leaves out the delay of the
constraints' driving cell on ``clk`` (7.9 ps at SS and 4.3 ps at FF at the top). The derivative's
figures are in its own reports (``build/l4/checks``).

==========================  ===========================  ===========================
registers                   SS, min / mean / max (ps)    FF, min / mean / max (ps)
==========================  ===========================  ===========================
top, spine                  387.5 / 406.7 / 438.0        246.4 / 259.0 / 286.3
top, each partition's mean  415.3 to 424.3               256.8 to 268.7
top, SRAMs                  333.2 / 376.5 / 388.0        217.9 / 239.3 / 249.2
partition alone             157.2 / 171.5 / 188.2        91.5 / 102.2 / 119.9
==========================  ===========================  ===========================

The top's port budgets (425 ps on inputs, 470 ps on outputs) count from the mean arrival at the
spine's registers. You must therefore clock the neighbouring registers that talk to Scupper-VPC
as if their edge came 406.7 ps after the edge at the ``clk`` pin at SS and 259.0 ps after it at
FF. The registers behind the ports sit close to that mean, as the next table shows. The offset
is the mean of a group less the spine's mean, and the distance is the largest gap between one
register of the group and the spine's mean.

===============  =====  =========  ===============  ===============  ================
port group       ports  registers  offset, SS (ps)  offset, FF (ps)  distance, SS (ps)
===============  =====  =========  ===============  ===============  ================
``in_*`` inputs  516    1,033      -11.1            -4.9             15.1
``out_ready``    1      9          -1.9             -1.6             10.9
``rst_n``        1      2          -2.1             -2.4             2.1
``scan_in``      8      8          +13.5            +5.8             15.6
``in_ready``     1      1          -2.9             -3.2             2.9
``out_*``        514    514        +2.9             +2.6             25.5
``err_sync``     1      1          -4.8             -7.1             4.8
``scan_out``     8      8          +7.4             +4.8             12.4
===============  =====  =========  ===============  ===============  ================

The full tables and the partition's own port groups are in
``build/checks/port-clocks-LEVEL-CORNER.txt``. The partition's port budgets are derived in
*Scupper-VPC Specification*, section Port budgets, and the slack of every bus segment is in
*Scupper-VPC Bus Plan*.

Port budget reference
---------------------

The constraints of both levels and both modes source the sign-off command's SDC helper
(``/opt/signoff/sdc.tcl``). Its procedure ``at_mean_arrival`` returns the words
``-clock clk -reference_pin PIN``, which every ``set_input_delay`` and ``set_output_delay`` takes,
so each port budget counts from the clock arrival at one register clock pin. That register is the
one whose arrival, midway between early and late, lies nearest the mean arrival of all the
registers that the session times, over the corners it has loaded. A ``-max`` budget counts from the
late arrival at the pin and a ``-min`` budget from the early arrival. Before the clock tree is
built, the procedure returns ``-clock clk`` alone.

Which registers are counted depends on the session. The sign-off timing of the top reads each
partition as a macro with its timing view, and macros are left out of the mean, so the reference is
a spine register. The flat check (``make checks-flat-timing``) counts the registers of both levels,
so its reference is a partition register, which the clock reached 22 to 27 ps later in releases
1.1 and 1.2, and its port slacks differ from the sign-off's by as much. That check runs without the
layout database, where the helper cannot tell the SRAMs from registers, so their 27 clock pins are
counted too.

The table gives the reference at SS on the routed tops of release 1.1 (``build/top``) and release
1.2 (``build/eco/top``), each with its own parasitics. One session times the top alone with the
partition's timing view, as the sign-off run does, and one times both levels flat, as the flat
check does. Times are in ps.

=========  =======  =========  ========  ===================================  ======  ======
session    release  registers  mean      reference register                   late    early
=========  =======  =========  ========  ===================================  ======  ======
top alone  1.1      8,987      422.055   ``u_ingress.head_data[116]``         452.1   392.0
top alone  1.2      8,987      422.058   ``u_ingress.skid_data[272]``         453.1   391.0
flat       1.1      61,118     446.847   ``u_part6/u_meter.pair_sum[1][30]``  478.5   415.2
flat       1.2      61,118     446.849   ``u_part6/u_intake.u_data.q[116]``   480.1   413.6
=========  =======  =========  ========  ===================================  ======  ======

In release 1.3's recorded run (commit 4d0c964), the sign-off timing of the top alone at SS counts
from ``u_egress.g_entry[4].data_q[135]``, with a late arrival of 457.9 ps and an early one of
394.5 ps.

Around the mean the registers lie so close together that the choice among them turns on the last
digits of the extraction. Registers with the same mean arrival still differ in the spread between
their early and late arrivals, so the arrival that the budgets count from can differ between them
by a few picoseconds. In the flat session of release 1.1, 12 registers lay within 0.002 ps of the
mean, with late arrivals from 477.9 to 480.1 ps. Any change to the layout can therefore move all
port budgets, even one that leaves the clock tree alone.

Release 1.2 shows this. Its ECO kept every register, clock buffer and clock wire, but the 22 nets
that it rerouted run across or beside 12 clock nets, whose capacitance changed by -0.020 to
+0.033 fF. Every register arrival rose, all but 12 of them by 0.0005 to 0.0035 ps, and the mean
rose by 0.0026 ps at the top alone and by 0.0020 ps flat. That was enough to make another register
the nearest. At the top alone the two nearest registers had been 0.0041 and 0.0045 ps from the
mean, one on each side. The late reference arrival rose by 1.0 ps at the top alone and by 1.7 ps
flat, and the early one fell by as much. The flat setup slack from ``out_ready`` to
``u_egress.count[2]`` fell from 10.7 to 9.0 ps with the same gates and delays.

After any change to the layout, ECOs included, you must time the ports again against the new
layout's reference. Never carry a reference register or its arrival over from an earlier release.
If you budget the logic around Scupper-VPC with plain numbers, read them from a timing session that
has read the layout, its parasitics and the constraints, with ``clock_tree_built`` set to 1 before
``read_sdc``. The constraints keep the helper's words in the variable ``outside``, whose last word
is the pin::

   set reference [lindex $outside end]
   get_full_name $reference
   get_property $reference arrival_max_rise
   get_property $reference arrival_min_rise
   mean_clock_arrival clk

The standalone constraint files of the hand-off hold the same numbers, so you must rebuild them as
well (see Hand-off views).

Reset
-----

``rst_n`` is active low and may fall and rise at any time. It asserts the two-flop synchronizer
in the spine at once, and the synchronizer releases on the second rising edge after ``rst_n``
rises. The synchronized reset then passes two registers in the spine and one in each partition,
so all eight partitions leave reset in the same cycle, one cycle after the spine's units. Only the
first of those registers samples the synchronizer's output, and the flops behind ``in_ready``,
``out_valid``, ``out_first`` and ``err_sync`` take their reset from it, so they fall one edge
before the units behind the ports are reset. Every flop but the two synchronizer flops has a
synchronous reset.

You must hold ``rst_n`` low for at least 8 cycles of a running ``clk`` (RESET_MIN_CYCLES), which
covers a reset tree of up to 7 registered stages. Here the tree has 3. In the shift mode you must
hold ``rst_n`` high.

===============================  =====================================  ==============================
port                             during reset                           first cycle after reset
===============================  =====================================  ==============================
``in_ready``                     low from the second rising edge after  low, and it stays low until
                                 ``rst_n`` falls                        the mask fill ends at least
                                                                        64 cycles later
``in_valid``, ``in_kind``,       ignored, since ``in_ready`` is low     ignored
``in_first``, ``in_data``
``out_valid``, ``out_first``     low from the second rising edge after  low until the first row of
                                 ``rst_n`` falls                        the first block leaves
``out_data``                     not reset, valid only with             the same
                                 ``out_valid``
``out_ready``                    ignored                                ignored while ``out_valid``
                                                                        is low
``err_sync``                     low from the second rising edge after  low
                                 ``rst_n`` falls
``scan_out``                     follows the last flop of each chain    the same
===============================  =====================================  ==============================

*Scupper-VPC Interface* allows these outputs up to 8 edges to fall, and a transfer can complete
before they do. Everything in flight when ``rst_n`` falls is lost. After reset the masks are
0xFFFF, the iteration count is 4 and the decoder waits for a row with ``in_first``.

Scan
----

Every flop except the two synchronizer flops is a scan flop, and each level has 8 chains. Top
chain c runs from ``scan_in[c]`` through chain c of ``u_part0`` to ``u_part7`` in that order,
then through spine segment c to ``scan_out[c]``. Each scan flop passes its inverted output to the
next, so a chain inverts at every flop, and your pattern tool must trace the netlist. Shift runs
at 100 MHz (10 ns).

=======  =========================  ====================  ====================
chains   partition chain (flops)    spine segment         top chain (flops)
=======  =========================  ====================  ====================
0        814                        1,122                 7,634
1 to 6   814                        1,123                 7,635
7        815                        1,123                 7,643
=======  =========================  ====================  ====================

The chains are stitched by location after placement and stitched again by clock leaf in the
clock tree stage, before any repair, so that consecutive flops share a clock leaf wherever they
can and cross between leaves where the leaves' arrivals differ least. The lengths stay those of
placement. The clock tree stage's chain reports (``build/part/reports/4_0_chains.rpt`` and
``build/top/reports/4_0_chains.rpt``) list every crossing between leaves and, at the top, every
hop between the top's tree and a partition's, with its skew and hold time at FF and SS. The
floorplan and scan checks judge the chains on the final layout, and ``make checks-scan`` shifts
a pattern through every chain of both levels. A full load at 100 MHz takes 7,643 cycles, or
76.4 us.

``scan_en`` reaches every scan flop and every clock gate's test enable, which opens all clock
gates in the shift mode. Both modes hold ``scan_en`` constant, so the sign-off timing does not
time it. You must change it only in a shift cycle, no earlier than 1.0 ns and no later than
4.0 ns after the rising clock edge at the top pin (taken, like the other port budgets, at the
spine's mean clock arrival). The bus plan check times ``scan_en`` against that window from the
top pin to every enable of both levels, flat, and *Scupper-VPC Bus Plan* gives the slack and the
tree's delays. In the shift mode every other port has 4,000 ps of budget on both sides.

Egress flow control
-------------------

``out_ready`` may fall and rise in any cycle, and no row is lost or duplicated. When
``out_ready`` is low at an edge, the output register keeps its row and the egress FIFO stops
draining. The egress station asserts hold at the edge at which its FIFO reaches 2 rows, and the
hold stops the read side of every partition. Up to 4 more rows reach the FIFO after that edge,
one for each register in the loop: the hold register, the ``sq_hold`` flop, the partition's input
flop and its row output flop. The 6 entries hold them with none to spare. Every register that is
added to this loop, such as a bus station, adds one row and needs one more entry.

The testbench's headroom run (``+test=headroom``) lowers ``out_ready`` at each of the 16 line
slots of a tone in the emit pass. With the FIFO checker bound into the egress station, it filled
6 of 6 entries and checked 4,096 rows out of the station in order and unchanged (``make egress``
in the release 1.3 run, commit 4d0c964). ``make egress`` runs every testbench run with that
checker.

Partition budgets and the top's repair
--------------------------------------

Each partition port has a maximum and a minimum delay against the reference register of the
partition's own constraints (*Scupper-VPC Specification*, section Port budgets). The maximums are
the same in both variants. The minimums split the hold window as the maximums split the setup
window.

==========================================  ===============  ===============
ports                                       block            derivative
==========================================  ===============  ===============
``ri_*``, ``sb_*``, ``sq_*``, ``rst_n``,    30 ps            40 ps
``part_id``, ``scan_en`` (earliest change)
``scan_in`` (earliest change)               15 ps            15 ps
``ro_*``, ``pn_*``, ``fn_*``, ``scan_out``  10 ps after the  10 ps after the
(earliest change, ``-min -10``)             edge             edge
``scan_in`` in the shift mode (latest)      4,500 ps         4,500 ps
``scan_out`` in the shift mode (ready by)   4,000 ps         4,000 ps
load on each output                         0.1 to 20 fF     0.1 to 20 fF
==========================================  ===============  ===============

If you drive or capture a partition from other logic, your side must keep these: deliver no input
earlier than its minimum after the reference register's early clock edge, hold no capture
register beyond the partition's earliest output change, and load each output with no less than
0.1 fF and no more than 20 fF of wire and pins. The partition is signed off at both ends of that
range, its early times at the lightest load and its late times at the heaviest, so any load in
between keeps its budgets. In the shift mode the maximums split each cycle of a chain: a
partition's ``scan_out`` is ready 4,000 ps after the edge and the next partition takes its
``scan_in`` up to 4,500 ps after it, which leaves 500 ps for the wire between them.

The budgets assume that your timer removes the pessimism of the clock path that a path's launch
and capture registers share (clock reconvergence pessimism removal), as the sign-off timer does:
the spine's share of a bus counts from the clock at the partition's ``clk`` pin, less the spread
between the late and early clock at the last pin that the spine's register and that ``clk`` pin
share. Without that credit a bus input at FF can be short by that spread, up to 17.4 ps in the
block and 21.7 ps in the derivative on the layouts of the record run of commit c821aea. The port clock check (``make checks-port-clocks``) judges both sides of every bus and
scan hop at both corners and in both modes on flat timing, with that credit, and sums the two
shares at every partition pin against the flat slack there. ``make checks-port-loads`` compares
every output's load at the top with the range.

The top's layout repair does not read the partition's real timing view, whose arcs carry the
partition's own slack behind each pin. The partition's view session writes the reference
register's early and late arrival beside each view (``scupper_part_<corner>.reference``), and
``flow/contract_view.py`` writes a copy of the view whose port arcs are the budgets, in the
sign-off timer's reading, with the partition's own clock insertion, pin loads and output slopes,
and a limit of 15 fF on the load of each output, so that the top's repair buffers a longer net
and every load stays 5 fF inside the partition's range. The top's repair stages and the ECO stage
load these copies in corners of their own beside the real views, so that the repair meets each
budget. The clock tree, the stage reports, sign-off and the hand-off read the real views.
The copies are built in the build folder and are not handed off: rebuild them from the views with
``make part-contracts`` if you repair the top again.

Placing the partition again
---------------------------

One abstract, timing view set and GDS serve every placement. If you place the partition in a
derivative, keep these rules, which the top's floorplan check enforces here:

* Place a partition above the spine R0 and one below it MX, with its pins facing the spine. Never
  use MY or R180, which would reverse the pin order along the edge.
* Put the origin x on the 1.728 um grid, which is a whole number of M3, M5 and M7 pitches and of
  placement sites. The two partitions of a pair share one x.
* Keep the partition's free M6 tracks on the top's M6 tracks (pitch 0.064 um, offset 0.016 um).
  An R0 partition's origin y must be a multiple of 0.064 um, and an MX partition's origin y must be
  0.032 um more than a multiple of 0.064 um, because the 95.04 um height is 1,485 tracks.
* Keep the channel between neighbours in a row at 10 um or less. Here it is 3.456 um. The top
  keeps its rows 1.728 um in x and 1.08 um in y from every macro, so a channel this narrow holds
  wires only.
* Route over a partition on its free M6 tracks and on M7. The abstract shows its real M6 shapes.
* Join its M6 power pins with M7 straps across them.
* Tie ``part_id`` to the partition's index, which sets its slot on the egress and power buses, and
  chain its scan ports in index order.

Flat timing proves the partition's port budgets for the runs of this spine
(*Scupper-VPC Bus Plan*). A derivative with a longer run from a station to its farthest pair must
be timed flat again (``make checks-bus-plan``).

Four-lane derivative
--------------------

The four-lane derivative (``make handoff-l4``, views in ``build/l4/handoff``) is built from the
same RTL with four lanes in each partition. Its cells keep the names ``scupper_part`` and
``scupper``, and its files the names of the table under Hand-off views, so a chip takes one
variant or the other, never both. The derivative's sign-off levels are ``scupper_l4_part`` and
``scupper_l4``. It differs from the block only in these items, with the figures of the release
run of commit ae9046a.

=====================  ===========================  ===========================
item                   block (two lanes)            derivative (four lanes)
=====================  ===========================  ===========================
partition outline      114.048 x 95.04 um           129.6 x 95.04 um
partition pin spacing  0.087 um                     0.099 um
top outline            556.416 x 250.290 um         618.624 x 250.290 um
top signal pins        west edge, and east edge at  the same y, with the east
                       x = 556.416 um               edge at x = 618.624 um
M8 and M9 mesh         1.6 um on a 12.096 um pitch  2.0 um on a 6.048 um pitch
first bump column      ``VDD`` at x = 25 um         ``VDD`` at x = 9.312 um
block of rows          2,104 cycles                 1,328 cycles
bus latency            1 cycle on every bus         1 cycle on every bus
spine's mean clock     406.7 ps at SS, 259.0 ps     429.8 ps at SS, 273.3 ps
arrival                at FF                        at FF
partition's mean       171.5 ps at SS, 102.2 ps at  169.6 ps at SS, 99.7 ps at
clock arrival, alone   FF                           FF
=====================  ===========================  ===========================

The pin order, the layers, the partition's power pins, its placement rules and the clock are
the block's. The bumps keep the block's 50 um pitch and the 25 um offset of ``VSS``, and the
array is centred on the wider die, so that a ``VDD`` column lies 9.3 um inside each edge
(``signoff/scupper_l4_bumps.toml``, written by ``make bumps-l4``). Note that the derivative's
port buffers at the east edge switch more often than the block's, which is why its mesh is
denser. If your bump map covers the east edge less well, run the top's IR analysis again.

Note that the derivative's top clocks its spine about 39 ps later at SS than the block's, so
the neighbouring registers must be clocked as if their edge came 458.2 ps after the edge at the
``clk`` pin at SS and 289.6 ps after it at FF. Its port groups lie at most 39.6 ps from that mean
(``out_*`` at SS), against 26.2 ps in the block (``build/l4/checks/port-clocks-top-slow.txt``).

The power and drop below come from each variant's release 1.4 sign-off runs (commit 548f3e6) on
its own workload. No power target is set for the derivative.

========================  ================  =================
figure                    block             derivative
========================  ================  =================
partition power           20.69 mW          23.42 mW
top power                 194.00 mW         223.19 mW
partition drop, VDD/VSS   0.485% / 0.475%   0.462% / 0.473%
top drop, VDD/VSS         1.595% / 1.245%   1.715% / 1.804%
========================  ================  =================

The derivative's worst drop at the top lies at the ``out_*`` port buffers on the east edge
(618.4, 156.1 um). Its clock arrivals, port groups and bus segments are in
``build/l4/checks`` and in *Scupper-VPC Bus Plan*, section Four-lane derivative.

Late changes
------------

The block has no spare cells. Every cell serves the function, so a change of function after
tape-out needs new base layers, and a metal-only fix is not possible. Before tape-out, a late
change of function goes into the routed top as an ECO, which keeps the partitions, the pins, the
clock tree and the placement of every existing cell. Release 1.2's status packet was made this
way, and the sources have carried it since release 1.3.

The released sources and layout scripts stay as they are and rebuild the base. The change itself
is one or more patches in ``eco/``, which the build applies in name order to a copy of the sources
(``build/eco/src``). ``ECO_PATCHES`` overrides the list. When ``eco/`` holds no patch,
``make eco-final`` says so and stops with exit status 0, before any layout work.

The stage takes only the released base. ``make eco-base`` fails unless the partition's netlist,
DEF, abstract and three timing views and the top's netlist and DEF equal the checksums in
``eco/base.md5`` byte for byte. Once a release's layouts are final, you record them with
``make eco-base-sums``.

The ECO has a sign-off configuration of its own, which you name with ``ECO_CONFIG``. It has the
top's limits, targets for the size of the change and a ``[frozen]`` table that starts at the
base's DEF. The stage writes that table into ``build/eco/top/frozen.toml``, and the configuration
must either include that file or hold an equal copy. There is no default, because the top's own
configuration has no ``[frozen]`` table and its sign-off would not judge what the ECO must leave
alone. ``make eco-final`` checks the configuration before any step and stops when ``ECO_CONFIG``
is empty or names a configuration that neither includes the table nor holds a copy.

``make eco-final`` runs these steps:

#. Synthesize the patched copy with the release's script and settings.
#. Simulate every cone of the routed base and of the new netlist over 2,048 patterns, drawn for
   each register, clock gate, macro output and input port from its name. Cone ends whose values
   differ have a new next-state function.
#. Copy the gates of each changed cone into the base, taking over any base net that computes the
   same values, and remove the gates that nothing reads any more.
#. Write the base's netlist with the patch applied, before any layout work, and prove it equal to
   the new netlist with the equivalence checker. Equal values over 2,048 patterns are no proof,
   so a change that no pattern shows would otherwise reach the layout unpatched. A difference or
   an undecided result stops the stage.
#. Place the new gates next to the cells that they connect, with every other cell locked, after
   taking out the fill around them. The fill that no cell covers is put back under its own name.
#. Route the nets whose pins changed, with the rest of the wiring kept.
#. Run one timing round on extracted wires with the flow's margins (10 ps setup, 5 ps hold),
   reading each partition as its budgets state it, with every cell and net outside the patch
   held, then fill and connect the supplies.
#. Check that the scan chains equal the base's, register for register, and that the sign-off
   configuration holds this run's ``[frozen]`` table.

The stage writes ``build/eco/top/reports/eco.rpt`` with the changed cone ends, the cells added,
removed, resized and moved, the fill taken out, the nets rerouted and the worst setup and hold
slack at both corners before and after, and prints the same figures. It fails on a new or lost
register, on a net that it cannot find in the base, and on any router violation. The sign-off
command's ``equiv`` check then proves the routed result against the new netlist, and ``rtl``
against the new RTL.

Test patch
~~~~~~~~~~

``make eco-test`` takes ``tests/cases/eco_status_raise.patch`` through the whole stage on the
base, in ``build/eco_test``, and then runs the sign-off command's ``equiv`` and ``frozen`` checks
on the result with ``tests/cases/eco_status_raise.toml`` (output in ``build/signoff_eco_test``).
The patch lets a status packet with bit 1 set raise ``err_sync``. *Test cases*, section ECO test
patch, explains why it is a fair test. The run ends SIGNOFF PARTIAL, because the other checks
are left out, and it runs outside ``make signoff``. ``make faults`` adds to the same patch a
change that no pattern shows (the symbol's last block compared with 62 instead of 63) and expects
the stage to stop at the equivalence check. Its ECO chain and base cases read the layout of
``make eco-test``, so you run that first.

These figures come from ``make eco-test THREADS=4`` on release 1.3's base, the layouts of the
recorded run at commit 4d0c964 (run record ``runs/12_release_1_3.rst``).

=================================  ===========================================
figure                             test patch
=================================  ===========================================
cone ends changed                  1 of 14,819 (``u_decoder.err_sync``, D pin)
cells added, removed               4, 4
cells resized, moved               0, 0
fill cells taken out               17
nets rerouted (stage, sign-off)    19, 23
setup slack at SS, before, after   43.8 ps, 43.8 ps
hold slack at FF, before, after    8.9 ps, 8.9 ps
equivalence check                  equal, 27 s
stage run time (layout steps)      34 s
sign-off ``equiv``, ``frozen``     PASS (53 s), PASS (161 s)
whole ``make eco-test``            304 s
=================================  ===========================================

Run the whole flow instead when a change adds or removes registers (the scan chains and the
clock tree would change), when the timing round cannot close the patch's paths without touching
the base, or when the changed logic is spread so widely that locked neighbours leave no free sites
near its loads. Note that synthesis can keep a different one of the update engine's unused
low-order product registers after a change elsewhere in the spine. It did so when ``DROP_WAIT``
was changed by one, and the stage then stops with a new or lost register. After either kind of
change, rebuild the top's timing views and standalone constraints (``make handoff``, with ``HANDOFF_TOP_DIR`` set to the ECO's folder after an ECO).

Hand-off views
--------------

``make handoff`` collects the views of the routed partition (``build/part``) and top
(``build/top``) in ``build/handoff``, with a ``README.txt`` and a ``MANIFEST.txt`` that lists
every file and what each estimate rests on. The corners are SS (0.63 V, 100 C), FF (0.77 V, 0 C)
and TT (0.70 V, 25 C). The kit has one RC corner, so each level has one SPEF for all three.

=============================  ======================================  ============================
file                           view                                    estimate because of
=============================  ======================================  ============================
``scupper_part.gds``           partition layout, SRAM cells empty
``scupper_part.lef``           partition abstract
``scupper_part_slow.lib``      partition timing view at SS             SRAM timing derated 10%
``scupper_part_fast.lib``      partition timing view at FF             SRAM timing derated 10%
``scupper_part_typical.lib``   partition timing view at TT
``scupper_part.v``             final netlist, no fill or tap cells
``scupper_part.spef``          parasitics
``scupper_part_func.sdc``      constraints, functional mode
``scupper_part_shift.sdc``     constraints, scan shift mode
``scupper_part_MODE_CORNER``   standalone constraints, one file per
``.sdc``                       mode and corner
``scupper.gds``                top layout, partitions merged, SRAM
                               cells empty
``scupper.lef``                top abstract with its M9 straps
``scupper_slow.lib``           top timing view at SS                   SRAM timing derated 10%,
                                                                       partition timing view
``scupper_fast.lib``           top timing view at FF                   SRAM timing derated 10%,
                                                                       partition timing view
``scupper_typical.lib``        top timing view at TT                   partition timing view
``scupper.v``                  final netlist, no fill or tap cells
``scupper.spef``               parasitics, partitions as blocks
``scupper_func.sdc``           constraints, functional mode
``scupper_shift.sdc``          constraints, scan shift mode
``scupper_MODE_CORNER.sdc``    standalone constraints, one file per
                               mode and corner
=============================  ======================================  ============================

The SRAMs have a typical view only, so every timing figure through an SRAM at SS or FF is an
estimate. You fill the empty SRAM cells from the SRAMs' own layouts. For flat timing, read the
top's SPEF and then the partition's SPEF once for each instance with ``read_spef -path``.

The constraints set their port budgets through the sign-off command's helper
(``/opt/signoff/sdc.tcl``), which finds the register nearest the mean clock arrival. Outside this
flow, use the standalone files (``scupper_part_func_slow.sdc``, for example). They hold the same
constraints with every port delay as a plain number against the clock edge at ``clk``: the budget
plus the late clock arrival at that register for ``-max``, and plus the early arrival for
``-min`` (minus, for outputs). The head of each file names the register and its arrival at that
corner. The numbers belong to this layout's clock tree, so a rebuilt layout needs new files
(``make handoff``). ``make handoff-sdc-check`` times each standalone file against the flow's
constraints on the hand-off netlist and SPEF, in one session per level, mode and corner, and
fails when the worst setup or hold slack, or any port's slack, differs by more than 0.1 ps.
