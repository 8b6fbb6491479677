Scupper-VPC Bus Plan
====================

Every bus between the spine and the eight partitions runs along the 60 um spine strip between
the two rows of partitions. The decoder and the ingress station sit at the west end of the strip,
and the hub and the egress station in the east column. Each bus is registered at both ends and
has the same latency at every placement, so the spine's schedule is static and the egress rows
merge in tone order. The ports and their cycle rules are given in *Scupper-VPC Interface*, section
Partition ports.

Buses
-----

Ingress rows
   The tracking engine's 516 ``in_*`` wires enter at the west edge and are captured by the
   ingress station's head register, or by its skid register when the head is full. The packet
   decoder's ``ri_*`` registers then drive one 524-bit broadcast along the strip to the intake
   registers of all eight partitions, which lie in the band along each partition's spine edge.

Egress rows
   Each partition's row output register drives ``ro_*``, zero outside its slot. The eight buses
   are merged by OR gates along the strip into the egress station's capture registers in the east
   column. The rows then pass the six-entry FIFO and the output registers that drive ``out_*`` on
   the east edge. ``out_ready`` returns from the east edge into the FIFO's read side.

Scale broadcast
   The hub's ``sb_*`` registers drive the scale words from the east column to the broadcast
   register of every partition's pass engine.

Sequencer commands
   The sequencer in the hub drives ``sq_*`` to the command registers of every pass engine.
   ``sq_start`` is a one-cycle pulse that ``sq_emit``, ``sq_bank`` and ``sq_first`` qualify, and
   ``sq_hold`` is a level.

Pass powers and fill powers
   The lanes drive ``pn_*`` and the fill meter drives ``fn_*`` from registers at the partition's
   spine edge. Like the egress rows, the eight buses are merged by OR gates into the hub's capture
   registers.

Reset
   ``rst_n`` is synchronized by two flops with asynchronous assertion. A trunk register then feeds
   one leaf register per partition and per spine unit, and the flops behind the top's handshake
   and ``err_sync`` outputs. Each partition registers its reset once more for each of its five
   units.

Scan enable
   ``scan_en`` is not registered. A buffer tree carries it to every scan flop and clock gate of
   the spine and to the eight partition pins, and each partition has a tree of its own behind its
   pin.

Gates and routing
-----------------

Between the end registers of a bus there are only buffers and inverters, with two exceptions.
Inside each partition, ``ri_valid``, ``ri_drop``, ``sb_valid``, ``sq_start`` and ``sq_hold``
each pass one AND gate with the unit's registered reset, because their capture flops are cleared
synchronously. ``ri_valid`` and ``sb_valid`` also drive the enable of the clock gate of their
data register. On the return side, the OR merge of ``ro_*``, ``pn_*`` and ``fn_*`` lies in the
spine, mostly OR2 and OR3 gates with a few NOR and AND gates where the tree was remapped, and the
merged valid bit of each bus passes one AND gate with the capturing unit's registered reset. The
Wires table counts these cells for each bus.

The buses do not use the free M6 tracks over the partitions. The partition's abstract leaves every
third M6 track open for the top, but the router kept every bus in the spine strip, on M2 to M7.
The column "over the partitions" in the Wires table gives the routed length of each bus on M6
and M7 inside the partition outlines, and on the layouts of the measured plan it is zero for
every bus.

Reading the tables
------------------

The latency is the number of rising edges from the sending register to the capturing register,
counted in the routed netlists. For the two streams, the count from the top pins is given as
well. It holds while the stream is not stalled, because the skid register and the FIFO add
cycles only under backpressure. For the reset, the count runs from the synchronizer to the
partition's unit reset registers.

Stations are placed from the routed layouts. Partition registers are given in the partition's
own coordinates, with y measured from the spine edge, because every placement uses the same
abstract. The wires are the top-level nets between a station and the partition pins, with their
routed length per layer.

Segment slack comes from flat timing of both levels' routed netlists and extracted parasitics,
with setup at SS and hold at FF, in the functional mode. The flat slack at each partition pin is
split at the pin, by the partition's port budgets (*Scupper-VPC Specification*, section Port
budgets). The partition's side is timed as its own sign-off times it. A ``-max`` budget counts
from the late clock arrival at the register that the sign-off command's constraint helper names,
a ``-min`` budget from its early arrival, the port has the driver that the constraints give
it, and an output has the lightest load of the constraints' range for hold and the heaviest for
setup. In the block's partition that register's late arrival lies 15.2 ps after
the partition's mean at SS, and its early arrival 9.8 ps before it at FF.

The port clock check's partition sessions write the partition's time at the first cell inside
every bus pin, in ps from the clock at its ``clk`` pin: after the port buffer of an input, and at
the driver of an output. For an input this is the latest arrival
(setup) or earliest arrival (hold) that its budgets allow there, and for an output the earliest
(setup) or latest (hold) time that they require there. The bus plan places these times on each
instance at the clock arrival at its ``clk`` pin in flat timing. The early arrival is taken for
input setup and output hold and the late one otherwise, because the partition's own registers
then use that edge. The spine's segment is what the flat time at that cell leaves of the
partition's time, with the credit that the timer gives an input's flat arrival for the clock path
that the register at the far end and the ``clk`` pin share (a flat required time at an output
holds it already), and the partition's segment is the rest of the flat slack, so the two segments
of a pin add up to its flat slack.

Three things follow from this split.

* The wire between the pin and the first cell inside is timed in both sessions alike. An input's
  port buffer slows with the slope that the top's wire delivers, which the partition's own
  session does not see, so its delay falls on the spine's side. An output's driver is signed off
  at both ends of its load range, so a real load inside the range moves only the partition's
  segment.
* The top's clock tree up to each partition's ``clk`` pin, with the spread between its early and
  late arrival, falls on the spine's side. At the partitions' pins on the top this spread is some
  tens of picoseconds, and in the partition's own session it is under 1 ps, the derate on the
  constraints' driving cell.
* ``make checks-port-clocks`` judges the same spine segments, at both corners and in both modes,
  and sums each pin's two shares against its flat slack.

Segments that lie wholly in the spine, from a top pin or between spine registers, carry the flat
slack of their own paths, and the segment at the reset pin is the recovery and removal check of
the synchronizer.

The partition sessions read the variant's partition constraints in your checkout, so these must
be the constraints that the partition layout was built with. Note that a negative spine segment
means that the spine takes more than its share at that placement, even where the whole path
meets timing. Such a pin is not covered by the partition's own sign-off.

Scan enable timing
~~~~~~~~~~~~~~~~~~

The functional mode holds ``scan_en`` low and the shift mode holds it high, so neither mode times
it. Its timing rests on a rule for the chip instead: ``scan_en`` may change only in a shift cycle,
no earlier than 1.0 ns and no later than 4.0 ns after the rising clock edge at the top pin. Like
the top's other port budgets, the edge is taken at the mean clock arrival of the spine's
registers, through the reference register that the shift constraints choose. The measured plan
gives that register's offset from the mean.

Once its other results are taken, each flat shift session lifts the case analysis and times
``scan_en`` from the top pin to the SE pin of every scan flop and the test enable of every clock
gate, in the spine and in all eight partitions, with an input delay of 4,000 ps (max) and
1,000 ps (min). Every enable must be timed and meet setup and hold at both corners. The table
gives setup at SS and hold at FF. For each partition it also gives the delay to the partition
pin, the spread of delays to the enables behind it and the depth of the tree, for information
only. These are not split against the partition's own ``scan_en`` budget, which serves the
partition's sign-off alone.

For its other results, a flat shift session holds only the scan flops' SE pins at 1 and leaves
the clock gates' test enables free. Held at the port, the case analysis would also hold every
test enable at 1, and the timer then passes no rising clock edge through the clock gates, so the
flops behind them would get no shift timing. With the enables free, the clock gates' enable
paths are timed at the shift period as well. Every session counts the registers that the clock
reaches. A session fails if any register gets no clock edge, and the bus plan check fails unless
the shift sessions clock as many registers as the functional ones.

Regenerating the plan
---------------------

The check runs as part of ``make checks``, or alone as::

   make checks-bus-plan

It needs the routed layouts of both levels and runs the flat timing of both modes at both
corners, four sessions of a few minutes each, and the port clock check's two partition sessions.
For the four-lane derivative, add ``LANES=4``. It fails on a missing or unparsed input, on a
latency above one cycle or unequal across the placements, on more than 4 cycles between the top
pins and a partition, on a reset tree too deep for the specification's minimum reset length, on
any untimed segment or negative slack, on a register without a clock edge, and on a scan flop or
clock gate enable that is untimed or misses the ``scan_en`` window.

To copy the measured tables into this document, run::

   make bus-plan-doc CHECKS_BUS_RUN="the routed layouts of the release run"

``CHECKS_BUS_RUN`` names the run in the generated text and defaults to the routed layouts of
the current commit. The generated text also gives the check's verdict and, for a failing plan,
its findings, and the command keeps the check's exit status.

Measured plan
-------------

.. include:: bus_plan_table.rst

Measured plan of the four-lane derivative
-----------------------------------------

The derivative's buses, stations and routing rules are those of the block. Its partitions are
129.6 um wide instead of 114.048 um, so every pair lies further from the east column.
``make bus-plan-doc LANES=4`` writes this part.

.. include:: bus_plan_table_l4.rst
