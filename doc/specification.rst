Scupper-VPC Specification
=========================

Scupper-VPC is the normalized precoder power scaler of a 16-line G.fast vectoring processor.
After each sync symbol the tracking engine streams the updated precoder rows of the 2,048 tones
of the 106 MHz profile. Scupper-VPC rescales the columns of each tone's 16 x 16 precoder, so that
no line's transmit power, crosstalk precompensation included, exceeds its PSD mask, and streams
the rescaled rows on to the coefficient memory controller. Because whole columns are scaled, the
crosstalk cancellation of the precoder is kept.

The design is a spine with eight hardened partitions, built in ASAP7 for one clock of 941 ps
(1.0625 GHz). It contains 27 SRAMs. Its ports, packets and the behaviour seen at them are
specified in *Scupper-VPC Interface*. The findings of the design review and the tests that cover
them are listed in *Scupper-VPC Design Review*. The tools that run each step of the flow are
listed in the README of the ``tools`` folder.

Operation
---------

A row is the precoder row of line i at tone k: sixteen complex coefficients P(k,i,j), one per
column j. A symbol carries 2,048 tones of 16 rows, tone-major, with lines 0 to 15 in order
within a tone. Tones are processed in blocks of 32, so a symbol has 64 blocks of 512 rows, and
block b holds tones 32b to 32b + 31.

Each tone k has sixteen column scales s(k,j) between 0 and 1.0. The emitted coefficient is
P(k,i,j) times s(k,j), truncated toward zero. Every emitted row must meet the mask rule

.. math::

   n(k,i) = \sum_j |P'(k,i,j)|^2 \le A(b,i)^2

where P'(k,i,j) is the emitted coefficient and A(b,i) is the mask limit of line i in block b, given as an amplitude in coefficient LSBs.
The mask limits and the iteration count N (1 to 4) arrive as packets in the row stream.

The scales are found by iteration, one block at a time:

1. Fill measurement. As a row is written into its partition, its unscaled power is measured and
   sent to the spine, which keeps it in the row-norm memory.
2. Update. For each row the spine computes a scale update r, which is A times the inverse square
   root of the measured power, capped at 1.0. Updates 1 to N-1 use the line rule, which
   multiplies the scale of column i by r(k,i). Update N uses the safe rule, which multiplies all
   sixteen scales of tone k by the smallest r of the tone.
3. Pass. Each partition reads its rows and scales them with the current scales. Passes 1 to N-1
   return each row's scaled power to the spine for the next update. Pass N emits the rescaled
   rows.

With N = 1 the single update is the safe rule on the fill powers, and pass 1 emits.

Arithmetic
----------

Every value is an integer, and the reference model (``model/scupper_model.py``) implements the
rules below exactly. The RTL must produce the model's rows bit for bit.

=====================  ==========  ===================================================
quantity               format      value
=====================  ==========  ===================================================
coefficient part c     s16         two's complement, real and imaginary part each
scale s                u16         s / 32768, range 0 to 32768 (32768 is 1.0)
mask amplitude A       u16         amplitude in coefficient LSBs, the mask is A squared
row power p            u32         units of 16 LSB squared
scale update r         u16         r / 32768, range 0 to 32768
=====================  ==========  ===================================================

Scaled parts
~~~~~~~~~~~~

For a coefficient part c and a scale s, the product m = \|c\| s is at most 2^30. A pass emits and
measures different roundings of it:

=============  ======================================  ==============================
value          definition                              rounding
=============  ======================================  ==============================
emitted part   e = sign(c) (m >> 15)                   toward zero
measured part  a = (m + 32767) >> 15                   magnitude away from zero
=============  ======================================  ==============================

The row power is the sum n of a_re^2 + a_im^2 over the sixteen coefficients (at most 2^35, 36
bits), and p = (n + 15) >> 4, which fits 32 bits. The fill measurement uses s = 32768, so a is
\|c\|.

A pass must never square the values that it would emit. Truncating P s r can exceed r times the
truncated P s, and the safe rule is only exact on upper bounds. *Scupper-VPC Design Review* gives
two rows that break the mask that way, and ``tests/cases`` holds both.

Inverse square root
~~~~~~~~~~~~~~~~~~~

For p of 1 or more, the inverse square root is computed on a normalized mantissa X and an
exponent e, so that y1 2^e approximates 2^31 / sqrt(p). The steps are:

=======  ====================================================  ======
value    definition                                            bits
=======  ====================================================  ======
lz       leading zeros of p as a 32-bit number                 5
sh       lz with bit 0 cleared                                 5
e        sh / 2                                                4
M        p << sh (bit 31 or bit 30 is set)                     32
X        (M + 65535) >> 16, from 2^14 to 2^16                  17
idx      X >> 9, from 32 to 128                                8
y0       SEED[idx] = floor(65536 sqrt(32 / (idx + 1)))         16
u        (X y0 + 16383) >> 14                                  17
v        (u y0 + 65535) >> 16                                  16
w        196608 - v, or 0 if v is above 196608                 18
y1       (y0 w) >> 17                                          16
=======  ====================================================  ======

The seed table has 97 entries, from SEED[32] = 64535 to SEED[128] = 32640. You can print it
with ``python3 model/scupper_model.py seeds``. The widths in the table are the largest that any
X gives (the model checks all of them). In particular v never exceeds 65,535, so the clamp of w
never acts, and y1 lies between 32,767 and 65,512.

The value X / 2^14 lies in [1, 4], and y1 / 65536 approximates its inverse square root. The
Newton step y0 (3 - x y0^2) / 2 never overshoots 1 / sqrt(x), whatever the seed, and its rounding
(u and v up, y1 down) keeps it below. The model checks every X from 2^14 to 2^16 with the integer
test y1^2 X <= 2^46, so that

.. math::

   y_1 \le \frac{2^{23}}{\sqrt{X}} .

The largest relative error of y1 over all X is 3.66e-4 (11.4 bits), and with the rounding of X it
stays below 4e-4 over p.

Scale update
~~~~~~~~~~~~

For a row of power p and mask amplitude A:

* if p = 0, then r = 32768
* otherwise r = min(32768, ((A y1) << e) >> 18)

A y1 is below 2^32, and the shifted value needs 47 bits before the final shift.

Update rules
~~~~~~~~~~~~

===========  =================================  ==============================================
rule         used for                           new scales of tone k
===========  =================================  ==============================================
line rule    updates 1 to N-1                   s(k,i) = (s(k,i) r(k,i)) >> 15 for each row i
safe rule    update N                           s(k,j) = (s(k,j) rho) >> 15 for every column j,
                                                with rho the smallest r(k,i) of the tone
===========  =================================  ==============================================

Update 1 starts from s = 32768 and uses the fill powers, so the line rule writes s(k,i) = r(k,i).
Pass q (q = 1 to N-1) measures every row with the scales of update q, and update q + 1 uses
those powers. Pass N emits with the scales of update N.

Mask bound
~~~~~~~~~~

Every emitted row meets its mask under these roundings, for every N, every mask and every input.
Take one tone. Let s_j be the scales that the last measurement used (those of update N-1, or
32768 for N = 1), n_i and p_i the measured sum and power of row i, r_i its update, and rho the
smallest r_i. The emitted scales are s'_j = (s_j rho) >> 15.

*Emitted parts.* For a part c in column j, the truncations and the rounding of a give

.. math::

   |e| = \left\lfloor \frac{|c|\, s'_j}{2^{15}} \right\rfloor
       \le \frac{|c|\, s_j\, \rho}{2^{30}}
       \le \frac{a\, \rho}{2^{15}},
   \qquad \text{because } a \ge \frac{|c|\, s_j}{2^{15}} .

*Row power.* Summing the squares over the row, and because p_i rounds n_i / 16 up,

.. math::

   n_{\mathrm{emit},i} \le \frac{\rho^2}{2^{30}}\, n_i \le \frac{\rho^2}{2^{30}}\, 16\, p_i .

*Update.* If p_i = 0, every a of the row is 0, so every emitted part is 0 and the row meets any
mask. Otherwise p_i = M / 4^e and X >= M / 2^16, so the bound on y1 gives

.. math::

   y_1 \le \frac{2^{23}}{\sqrt{X}} \le \frac{2^{31}}{\sqrt{M}} = \frac{2^{31}}{2^{e}\sqrt{p_i}},
   \qquad
   r_i \le \frac{A_i\, y_1\, 2^{e}}{2^{18}} \le \frac{2^{15} A_i}{\sqrt{16\, p_i}} .

The cap at 32768 and the floor of the shift only lower r_i.

*Safe rule.* Since rho <= r_i,

.. math::

   n_{\mathrm{emit},i} \le \frac{r_i^2}{2^{30}}\, 16\, p_i \le A_i^2 .

The bound needs the measured parts rounded up, the power rounded up, y1 at or below the true
inverse square root and r rounded down. The model's checks were seen to fail when the rounding
of a, of p, of r or of the Newton step is reversed.

The roundings cost little on large coefficients and much on small ones. The first rounding case
of ``tests/cases`` emits zeros on a line whose mask allows power 9.

Architecture
------------

Partition p owns lines 2p and 2p+1. The spine holds the stations, the packet decoder and the hub.

=========  ===================  ==================================================================
level      unit                 job
=========  ===================  ==================================================================
spine      ingress station      input registers, two-entry skid behind the registered ``in_ready``,
                                reset synchronizer
spine      packet decoder       row, mask, control and status packets, row, tone and block
                                counters, symbol sync, seals each block, drives the ingress bus
spine      hub                  norm capture, row-norm memory, update engine, master scales, mask
                                memory, per-bank mask and count registers, sequencer, broadcast
spine      update engine        two lanes of seeded inverse square root, mask multiply, line and
                                safe rules, scale multiply
spine      egress station       OR-merged row bus, egress FIFO, hold, output registers
partition  row intake           input registers, two-row buffer, writes the filling bank one
                                128-bit word a cycle
partition  fill meter           four complex squares a cycle on the words being written
partition  pass engine          bank and tone sequencing, local scale reads, broadcast writes
partition  lanes                ``LANES`` complex-by-real multiplies and squares a cycle, two row
                                accumulators
partition  row output           two-row emit buffer, drives the egress bus in its slot
=========  ===================  ==================================================================

``LANES`` is 4 as planned and may be 2. It is a constant of the package ``scupper_pkg`` and is
never overridden in an instance. It takes the define ``SCUPPER_LANES``, which is 2 unless a build
sets it, so that the benches can run at 4 lanes from the same files. A lane count must split the
four coefficients of a bank word evenly, so only 2 and 4 are accepted, and the lane array stops
elaboration at any other value. At 3, ``TONE_CYCLES`` would round down to 10, the pass engine's
index would skip row 1 and words 1 and 3, and lane 2 would select past the end of the bank and
scale words.

Every SRAM sits behind a wrapper and has a single port. A read returns the word in the next cycle
only, so read data is registered at the macro before any arithmetic.

=========  ===============  =====  ==============================================================
where      macro            count  content and use
=========  ===============  =====  ==============================================================
hub        fakeram_256x64   1      row norms of one block at {tone, partition}, two 32-bit powers.
                                   Written by fill powers, read by update 1
hub        fakeram7_128x64  1      master scales of one block at {tone, word}, four scales a word.
                                   Read and rewritten by updates 2 to N
hub        fakeram7_64x256  1      mask limits at the block index, sixteen amplitudes. Written by
                                   mask packets, read when a block is sealed
partition  fakeram_256x128  2 x 8  two banks of one block each, 64 rows of four words. One bank
                                   fills while the other is processed
partition  fakeram7_128x64  8      local copy of the block's scales, written by the broadcast, read
                                   by the lanes
=========  ===============  =====  ==============================================================

At 4 lanes the master and local scale memories are busy in every cycle of a pass. The lanes read
a scale word once for both rows of a tone by interleaving the two rows word by word, and a
broadcast word that meets a lane read waits one cycle in the partition.

Schedule
--------

All eight partitions run in lockstep from the same commands. A tone takes TONE_CYCLES = 32 /
LANES cycles in a measure pass and 16 cycles in the emit pass, where the egress bus carries one
row a cycle. For a block in bank X with iteration count N, the sequencer runs these steps:

1. Update 1 starts when all 256 fill words of the block are in the row-norm memory and the update
   engine is free. It reads the norms tone by tone, two powers a cycle, writes four master-scale
   words per tone and broadcasts them.
2. Pass 1 starts when update 1 has broadcast its last word, plus 4 cycles. Passes then run back to
   back, each starting at pass cycle MEASURE_READ_END of the one before. The hub updates the
   scales of tone k as soon as the powers of tone k arrive, so they reach every local scale memory
   long before the next pass reads tone k.
3. The emit pass starts at pass cycle MEASURE_READ_END of pass N-1 (with N = 1, as pass 1 in step
   2). Partition p delays its emit-pass reads by 2p cycles, so that its two rows are complete just
   before its slot and are not overwritten by the next tone.
4. Bank X is free for filling once every partition has issued its last emit-pass read.

Update 1 of the next block runs during this block's emit pass. It starts once update N has taken
its last input, because two updates must never feed the engine at once, and it is paced by the
emit pass. A broadcast word of tone k reaches a partition only at pass cycle 16k +
EMIT_SCALE_READ_LAST + 4 or later, after every partition has read tone k for the emit.

After a block's last row, the decoder accepts nothing, packets included, until that block's
update 1 has read its last power. This keeps the fill powers of the next block away from those
reads on the single port of the row-norm memory. It also accepts no row of a block until the
block's bank is free. In steady state neither wait costs throughput, because no bank is free in
that window anyway.

The RTL asserts one access per SRAM port per cycle, one update feeding the engine at a time, and
that an update of tone k lands in the local scales before the next pass reads tone k.

Cycle budget
~~~~~~~~~~~~

In steady state a block of N = 4 takes three measure passes of MEASURE_READ_END = 32 TONE_CYCLES
cycles and the emit pass up to the start of the next block's pass 1. The next pass 1 waits for
update 1's tone 31, which is paced to pass cycle 16 x 31 + EMIT_SCALE_READ_LAST + 4 (522 at 4
lanes, where EMIT_SCALE_READ_LAST is TONE_CYCLES + 14),
plus the transport, its last three words and the 4-cycle gap, which is about 540 cycles into the
emit pass. These are first estimates.

===========================================  =========  =========
step                                         4 lanes    2 lanes
===========================================  =========  =========
update 1, in the previous emit pass          hidden     hidden
three measure passes                         768        1,536
emit pass to the next pass 1                 about 540  about 540
block, N = 4                                 1,308      2,076
bound (6,144 / LANES)                        1,536      3,072
===========================================  =========  =========

At 4 lanes the margin is 228 cycles (15%). The ingress needs 512 cycles for a block, so a
full-rate source is throttled by the decoder. The testbench's workload run measures the figure
``block_cycles``.

Transport
---------

Every bus between the spine and a partition runs the full length of the spine and has the same
latency to every partition, so that the schedule stays static and the egress rows merge in tone
order. A partition port is driven by a flop on the sending side and captured by a flop on the
receiving side. Between them lie only buffers, the OR merge of the eight partitions' outputs in
the spine, and one AND gate with the capturing unit's registered reset on each valid and command
bit (``ri_valid``, ``ri_drop``, ``sb_valid``, ``sq_start``, ``sq_hold`` inside the partition,
and the merged valids of ``ro_*``, ``pn_*`` and ``fn_*`` in the spine). Each partition drives
zeros on an output bus whenever its valid is low, and only in its own slot.

==============  ===============================  ======  =======  ======================
bus             from, to                         width   latency  ports
==============  ===============================  ======  =======  ======================
ingress rows    decoder (west) to partitions     524     1        ``ri_*``
egress rows     partitions to egress (east)      514     1        ``ro_*``
broadcast       hub (east) to partitions         72      1        ``sb_*``
commands        hub (east) to partitions         5       1        ``sq_*``
pass powers     partitions to hub, slot p        73      1        ``pn_*``
fill powers     partitions to hub, fixed delay   73      1        ``fn_*``
==============  ===============================  ======  =======  ======================

The latency counts cycles from the sending flop to the capturing flop. The long runs use M4 to
M7 in the spine strip. The free M6 tracks over the partitions were planned for the runs to the
far pairs, but the routed buses fit in the strip and leave those tracks to chip integration.
*Scupper-VPC Bus Plan* lists each bus's stations, layers and gates, with its slack per segment
from flat routed timing.

If a segment cannot close in one cycle, the bus gets latency 2 at every placement: a station at
mid-spine serves the far pairs, and a matching register at the source end serves the near pairs,
so that no segment is longer than about 250 um. Registers chained at every pair are never used,
because they would give latencies of 2 to 5 cycles. A change of latency changes the package's
timing constants, which every unit uses by name.

The partition ports and the cycle rules that the partitions and the hub keep are given in
*Scupper-VPC Interface*, section Partition ports.

Symbol sync
-----------

The decoder is either waiting (after reset, and after the last row of a symbol, tone 2047 line
15) or in a symbol. A row with ``in_first`` starts a symbol at tone 0, line 0. Packets are
processed in both states.

Rows that arrive without ``in_first`` while the decoder is waiting are accepted and discarded,
and each sets ``err_sync``. They never reach the ingress bus, so they are never emitted.

A row with ``in_first`` inside a symbol is a restart. The decoder sets ``err_sync``, takes the
row and holds it, and accepts nothing more. It then waits DROP_WAIT = 24 cycles after the last
row went out on the ingress bus and sends the drop marker (``ri_drop``). The marker clears every
partition's intake and fill meter, including a tone of which only line 2p arrived, and the hub
clears its fill-word count in the same cycle. The partial block is discarded and its bank is
reused. The decoder then sends the held row as tone 0, line 0 of a new symbol. Blocks sealed
before the restart are processed and emitted as usual. The marker is sent on every restart,
even when the partial block is empty.

A fill power in flight must never survive the marker, or it would be counted for the new
block. Two rules prevent it:

* The fill bus carries the partition number and the tone (``fn_part``, ``fn_tone``), and the hub
  writes the row-norm memory at {fn_tone, fn_part}. A power is stored at its own address,
  whatever arrives around it.
* A fill power reaches the partition port FILL_LATENCY = 16 cycles after the tone's second row
  and the hub's capture flop one cycle later, so the last power of the dropped rows is captured
  17 cycles after the last row. DROP_WAIT = 24 leaves 7 cycles of margin, and the count is
  cleared only after that capture.

The fill words of the last sealed block are never at risk, because the decoder takes no row
after a seal until that block's update 1 has read all 256 words.

Egress flow control
-------------------

Rows leave in input order, block by block. When ``out_ready`` is low the egress FIFO fills, and
from its level the egress station asserts hold. The sequencer sends it to every partition as
``sq_hold``. A held cycle freezes the whole read side of a partition (lane issue, lanes,
accumulators, row output and slot counters), and the hub's pass counters freeze in step, shifted
by the transport. Hold never stops broadcast writes, power capture or the update engine, and with
the lane reads stopped the local scale port is free for those writes. Update 1 of the next block
waits at its pacing gate.

The FIFO must absorb every row that is already on its way when the hold threshold H is reached.
The hold register is set from the FIFO's next level, so it is set at the same edge at which the
level reaches H. The rows that still enter the FIFO after that edge are found by following the
hold and the rows edge by edge, with ``out_ready`` low:

====  ======================================  =============================================
edge  hold path                               row written into the FIFO
====  ======================================  =============================================
0     level reaches H, hold register set      counted in H
1     ``sq_hold`` flop set                    row 1, from the spine capture flop
2     partition input flop set                row 2
3     partition output flop loads no row      row 3
4                                             row 4, the last row from the output flop
5                                             none
====  ======================================  =============================================

So R = 4 rows arrive after the level reaches H, one for each register in the loop (hold
register, ``sq_hold`` flop, partition input flop and partition output flop), and the depth must
be at least H + R. The threshold must be at least 2, because with ``out_ready`` high a row enters
and a row leaves in every cycle and the level stays at 1, and hold must never assert then. Every
register that the RTL adds to the loop adds one row. When hold falls the rows resume after the
same registers, so no row is lost or duplicated and the order is kept. The final threshold and
depth are the RTL's and are listed under Figures from the RTL and later runs.

Reset
-----

``rst_n`` is asynchronous at the top pin. It passes a two-flop synchronizer that asserts at once
and releases on the second edge, and then a registered tree of equal depth to every partition.
The synchronizer's output can fall inside a setup window, so only the tree's first register
samples it. The flops behind ``in_ready``, ``out_valid``, ``out_first`` and ``err_sync`` take
their reset from that register and fall at the second rising edge after ``rst_n`` falls, one edge
before the units behind the ports are reset.
Every other flop has a synchronous reset, because the kit's scan flops have no asynchronous
reset. Wide data registers whose valid bit is reset need no reset of their own.

The minimum reset length follows from the tree. With D registered stages between the
synchronizer and the farthest flop, that flop is cleared at the (D + 1)th rising edge after
``rst_n`` falls. Every flop, and in particular the flops behind ``in_ready`` and ``out_valid``,
must be in reset before ``rst_n`` rises, or a transfer could be accepted in the first cycle after
reset by logic that has not yet been cleared. Hence

.. math::

   L_{\min} \ge D + 1 .

The specification fixes RESET_MIN_CYCLES = 8 cycles of a running ``clk``, which allows a tree of
up to 7 registered stages, for the buffering registers that a 520 um spine may need. Each flop then
sees at least L + 2 reset edges, because the synchronizer holds its output low for two edges
after the release. No pipeline or handshake needs more, because every valid bit and handshake
register is cleared in one edge. The partitions leave reset in the same cycle, and the spine
sends them no row or command before its mask fill has ended.

After reset the hub fills the mask memory with 0xFFFF in every amplitude, which takes 64 write
cycles, and ``in_ready`` stays low until the fill ends. The iteration count is 4 and the decoder
is waiting. Everything that was in flight is lost.

Clocking
--------

There is one clock, ``clk``, in both modes, and no asynchronous clock. The block and the
four-lane derivative have the same clocking, constraints and trees, built by the same scripts.

==============================  =============================================
item                            value
==============================  =============================================
``func`` mode period            941 ps (1.0625 GHz)
``shift`` mode period           10 ns (scan shift at 100 MHz)
uncertainty                     30 ps setup, 10 ps hold
on-chip variation               5%
setup corner                    SS, 0.63 V, 100 C
hold corners                    FF and SS
top input delay (``in_*``)      425 ps against the mean clock arrival
top output delay (``out_*``)    470 ps against the mean clock arrival
==============================  =============================================

The SRAMs are clocked early from a branch of the register tree. This eases their 50 ps input
hold and costs nothing on the read path, because read data is registered. The top's tree is
balanced to the partitions' register arrivals as their timing views give them.

In the partition, the data registers that load under an enable are clock-gated through
``gated_register``, so that their flops are clocked only in the cycles in which they load. These
are the row buffers of the intake and the row output, the fill meter's squares, sums and powers,
the stage registers of the lanes and the lane array, and the pass engine's broadcast, read and
scale words. Registers with a reset keep the free clock, apart from the output words on
``ro_data``, ``fn_data`` and ``pn_data``, whose gates open when a word is sent and when it must be
cleared. The gates of ``fn_data`` and ``pn_data`` stay open while the word is not zero, which keeps
each equal to a plain register with a reset from any start state. The lanes' sign bits, the tag
pipelines and the counters also keep the free clock, because a gate there would cost more power
than it saves.

The data registers of the update engine and of the hub's row-norm capture and scale write queue
are clocked through clock gates, one for each group of registers with the same load condition,
and get a clock edge only in the cycles where they load. Valid bits, counters and the other
registers with a reset stay on the free-running clock.

The multipliers and the inverse square root are pipelined so that placed slack at SS, with scan,
clock gates, variation and uncertainty, is within 5% of the period.

Port budgets
~~~~~~~~~~~~

A bus between the spine and a partition is one cycle from a flop on one side to a flop on the
other, and the partition's port splits that cycle. The partition keeps the part next to its own
flops, and the spine gets the rest for its station flop, the run along the strip and the OR
merge. Each level counts its budgets from the register nearest the mean clock arrival of its own
registers, which the sign-off command's constraint helper picks. A maximum counts from that
register's late arrival and a minimum from its early arrival.

Each variant has partition constraints of its own, in both modes. The delay column gives the
constraints' minimum and maximum. An input's minimum is the earliest time after the reference
register's early edge at which the spine may change it, and an output's minimum, negated, is the
earliest time at which the partition may change it (``-min -10`` means no earlier than 10 ps after
that edge).

==========  ==========  ==================================  =============  ===============  ==========
variant     direction   ports                               delay          partition keeps  spine gets
==========  ==========  ==================================  =============  ===============  ==========
block       inputs      ``ri_*``, ``sb_*``, ``sq_*``        30 to 650 ps   261 ps           650 ps
block       inputs      ``rst_n``, ``part_id``,             30 to 600 ps   311 ps           600 ps
                        ``scan_en``
derivative  inputs      ``ri_*``, ``sb_*``, ``sq_*``        40 to 650 ps   261 ps           650 ps
derivative  inputs      ``rst_n``, ``part_id``,             40 to 600 ps   311 ps           600 ps
                        ``scan_en``
both        inputs      ``scan_in``                         15 to 600 ps   311 ps           600 ps
both        outputs     ``ro_*``, ``pn_*``, ``fn_*``        -10 to 690 ps  221 ps           690 ps
both        outputs     ``scan_out``                        -10 to 650 ps  261 ps           650 ps
==========  ==========  ==================================  =============  ===============  ==========

The partition's share is the period less the spine's share and the 30 ps setup uncertainty, for
example 941 - 650 - 30 = 261 ps for the input buffer, hold buffers and setup behind a bus input.
The plan's first set was 550 ps in and 600 ps out, and flat routed timing of the block moved it
twice.

* The spine's broadcasts reached the ``ri_*`` and ``sb_*`` pins of the far pairs up to 637 ps
  after the partition's mean clock arrival, while the partition's own paths behind those pins
  kept 70 to 90 ps. The bus inputs got 650 ps.
* The return buses from the far pair, past the OR merge, reached the east column's capture
  registers up to 667 ps after the partition's mean clock arrival, while the partition's own
  output paths took under 200 ps. The return buses got 690 ps.

The derivative's partition was laid out and signed off with the block's budgets. On the
four-lane layouts of commit 6797680 the broadcasts reached the far pairs' pins up to 587 ps
after the partition's mean clock arrival, and the returns from the far pair needed up to 632 ps.
Both lie more than 50 ps inside the block's budgets, so the derivative keeps them, and its
partition layout built with its own constraints is the same as before (same DEF).

The slow inputs (``rst_n``, the strap and scan) keep 600 ps, and ``scan_out`` 650 ps.

Hold budgets
^^^^^^^^^^^^

The minimums split the hold window at the port as the maximums split the setup window. Every
bus is registered at both ends, so each side has a natural minimum. The spine's earliest
arrival is its station flop's clock-to-output and the run to the pin. The partition's earliest
output change is its output flop's clock-to-output and its port buffer. Either side can also add
delay cells, and the split decides who pays. A delay on a broadcast's trunk in the spine is paid
once for all eight partitions, and one behind a partition pin is paid eight times, once in each
instance. The split is chosen so that neither side needs delay cells where the other has the
time already, and where one side must pay, the spine does.

The figures below come from release 1.4's layouts at the tree stage before any repair, with
wires estimated from placement, over all eight placements. Each is the worst hold slack against
a minimum of 0 ps, in ps, which is the time the side has (positive) or needs (negative) at that
budget.

==============================================  ==========  ==========  ==========  ==========
figure                                          block FF    block SS    deriv. FF   deriv. SS
==============================================  ==========  ==========  ==========  ==========
partition's own paths behind ``ri_*``           -24.5       -35.0       -34.5       -41.9
partition's own paths behind ``sb_*``           -22.3       -29.9       -32.4       -43.4
partition's own paths behind ``rst_n``,         -24.4       -35.9       -25.8       -32.4
``part_id``
partition's outputs (``ro_*``, ``pn_*``,        +17.3       +17.3       +17.6       +17.6
``fn_*``), before their hold margin
spine's earliest arrival, ``ri_*``              +21.3       +42.7       +27.1       +61.6
spine's earliest arrival, ``sb_*``              +52.9       +99.0       +29.6       +68.4
spine's earliest arrival, ``sq_*``              +61.9       +115.8      +42.2       +81.5
spine's returns at the near pair                -22.6       -26.3       -1.2        +5.0
==============================================  ==========  ==========  ==========  ==========

The partition's input paths need up to 36 ps at SS in the block and 43 ps in the derivative,
and its repair keeps a 5 ps margin on top. Behind a minimum of 0 ps each partition paid about 640
delay cells for them in the block and 700 in the derivative. The spine's broadcasts arrive at
least 21 ps after the edge at FF without any delay, and more at SS. Its delay cells for them do
not sit on the trunks, though: in the layouts below, 736 of the block's 741 delay cells on
``ri_*`` drive a single partition, the nearest in time, so a larger minimum costs the spine a
cell for each pin of one or two partitions rather than one for all eight.

The input minimum was therefore chosen by layout. Both variants were laid out with 30 ps and
with 40 ps on the functional inputs and otherwise the same sources, and the delay cells of the
two classes that the minimum moves were counted: those behind the partitions' input ports, eight
times over, and those on the spine's broadcasts.

==========  =======  =====================  ==================  =====
variant     minimum  partition inputs x 8   spine broadcasts    sum
==========  =======  =====================  ==================  =====
block       30 ps    43 x 8 = 344           655                 999
block       40 ps    104 x 8 = 832          971                 1,803
derivative  30 ps    389 x 8 = 3,112        583                 3,695
derivative  40 ps    152 x 8 = 1,216        1,530               2,746
==========  =======  =====================  ==================  =====

The block takes 30 ps and the derivative 40 ps. The counts carry the noise of separate layouts,
whose trees and repairs differ (the block's partition put more cells behind its inputs at 40 ps
than at 30 ps, which the paths before repair do not explain), but both differences are larger
than that noise.

* Outputs get -10 ps, so the partition promises no change earlier than 10 ps after the edge.
  The partition's own repair reads an output's minimum from the reference register's late
  arrival, 15 ps after its early one at FF, and at that reading its outputs change at least
  17 ps after the edge before repair, which leaves the 5 ps repair margin. A later promise
  would make each of the eight partitions add delay on about 660 outputs, which the spine pays
  only on the near pair's branches of the OR merge.
* ``scan_in`` gets 15 ps. Each chain enters a partition from the previous partition's
  ``scan_out``, which changes at least 10 ps after its own edge, and the hop between two
  neighbouring partitions adds its wire and the difference of their clock arrivals (at most 8 ps
  at FF between the eight instances).
* ``scan_en`` is held by case analysis in both modes and ``part_id`` is tied at the top, so
  their minimums are never timed; they share the row of the functional inputs.

Each minimum is valid at every placement for the reasons given below. Flat timing with
extracted parasitics and the port clock check judge each side against them at both corners.

The top's repair and the partitions' budgets
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The top's layout tool times each partition through a timing view, whose arcs carry the
partition's own paths and so their slack behind each pin. A repair that reads those arcs would
let the spine spend that slack. The top's repair therefore reads each partition as its budgets
state it. The partition's view session also writes the reference register's early and late
clock arrival from the ``clk`` port (``scupper_part_<corner>.reference``), and
``flow/contract_view.py`` writes a copy of each corner's view in which the port arcs are the
budgets, counted as the sign-off timer counts them, a maximum from the late arrival and a minimum
from the early one.

* The setup and hold checks of an input are the budget at a sharp edge on the data pin, so that
  the top's check, with its own clock uncertainty, asks the latest and earliest arrival of the
  budget. Each keeps the partition's own change over the data pin's transition: the port buffer
  behind the pin slows with the slope that the top's wire delivers, and that time falls on the
  spine's side.
* The clock-to-output arcs of an output are the latest and earliest required time of the
  budget, divided by the top's cell derates, which the top applies to these arcs, at every load.
  The partition is signed off at both ends of its load range (section Output loads), so at any
  load in it the output keeps its budget; what it has in hand at a lighter load is its own.
* Each output's load is limited to 15 fF, so that the top's repair buffers a longer net and
  every load keeps 5 fF inside the range.

The ``clk`` insertion tables and pin loads are the partition's own. The copies are built beside
the views and are not kept.

The repair stages (``flow/top/cts_repair.tcl``, ``global_route.tcl``, ``route.tcl``) and the ECO
stage load the copies in two corners of their own beside the slow and fast corners with the real
views. A budget is never looser than the partition's paths behind it, so the repair meets the
budgets. The clock tree is built in a session of its own before any repair and reads the real
views alone, and the stage reports give the real corners' slack with the contract corners' worst
setup and hold beside it. Sign-off, flat timing and the hand-off read the real views. The repair
keeps its own margins of 10 ps for setup and 5 ps for hold for the difference between its
estimated wires and the extracted ones, and no margin of its own at the partition pins. The
timer credits the clock path that the spine's register and the partition's ``clk`` pin share,
and the port clock check and the bus plan give the spine's share the same credit (section Shares
at the partition pins).

Both repairs leave the nets of the OR merge that carry more than one partition as they are, so
that hold delay for a near pair goes on its own branch and the far pairs do not pay for it. The
setup repair is held alike, because it also mends hold.

Hold repair pads no end that already meets its margin. With padding, the repair had put 9,437
delay cells on the block's top for 408 failing ends at the global route, and 795 on a partition
for 7.

Output loads
^^^^^^^^^^^^

The partition is signed off with 0.1 to 20 fF on each output: its constraints set the lightest
load for the early times (hold) and the heaviest for the late ones (setup), so that every load in
between keeps the budgets. Signed off at one load of 10 fF, an output at the top's 25 fF arrived
up to 49 ps later at SS, and one at 0.2 fF changed earlier at FF than the promise allowed for.
Without a limit the top's layouts gave the partitions' outputs 0.5 to 21 fF. The contract views
limit each output to 15 fF, and ``make checks-port-loads`` compares the load on every partition
output at the top, wire and pins from the extracted parasitics, with both ends of the range at
both corners. On the layouts of the record run of commit c821aea the outputs carried 0.51 to
11.00 fF in the block and 0.50 to 11.75 fF in the derivative.

The partition's repair then meets both ends: an output's path must be slow enough at FF with
0.1 fF for its hold promise and fast enough at SS with 20 fF for its setup budget. With 30 fF the
derivative's partition missed setup by 0.3 ps at the route, because the hold repair had slowed
output paths that the setup repair had left with just their margin. The partition's hold repair
therefore keeps the 10 ps setup margin, and its setup repair runs again after it at the global
route.

Shares at the partition pins
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The port clock check (``make checks-port-clocks``) and the bus plan split each path through a
partition pin into the spine's share and the partition's, at both corners and, in the port clock
check, in both modes.

* The partition's share is judged from its own ``clk`` pin, in its own session at its budgets:
  the worst slack of its paths through the pin.
* The spine's share is the flat time at the same pin against the partition's own time there,
  both counted from the clock at the instance's ``clk`` pin: the early arrival where the spine's
  side is late (input setup, output hold) and the late one otherwise. A flat arrival at an input
  gets the credit that the timer gives for the clock path common to the launching register and
  the ``clk`` pin: the spread between the late and early clock at the last pin that both pass.
  Where a pin's paths start at several registers, the least credit counts. A flat required time
  at an output holds that credit already.
* An input is split after its port cell (its buffer, or a delay cell that hold repair put in
  its place), whose delay follows the slope that the top's wire delivers. Split at the pin, the shares summed to up to 45.2 ps more than the flat setup slack
  at SS, on the block's ``ri_data[422]`` at ``u_part7``, because the partition's own session
  times its port buffer with the sharp edge of its constraints' driver.
* A scan hop from one partition's ``scan_out`` to the next one's ``scan_in`` has no spine
  register, and its flat arrival holds the first partition's real output time. The top's part
  of the hop is judged between the two budgets: the first partition's promise at its driver,
  from its own ``clk`` pin arrival, plus the top's wire to the second's port buffer, against the
  second's budget there, with the credit for the clock path that the two ``clk`` pins share. The
  chains' first ``scan_in``, which the top's ``scan_in`` pins drive, and last ``scan_out``, which
  feeds the spine's scan flops, are judged like the buses. In the shift mode the partition's
  maximums split each cycle at a hop: ``scan_out`` is ready 4,000 ps after the edge and
  ``scan_in`` is taken up to 4,500 ps after it, which leaves 500 ps for the wire between, and
  500 ps from the top's ``scan_in`` pins (4,000 ps outside) to the first partition.

The two shares are summed at every partition pin and compared with the slack of flat timing with
extracted parasitics through that pin, at SS and FF, for setup and hold, in both modes; at a hop
the sum holds both partitions' shares and the top's part. The check fails where the sum exceeds
the flat slack by more than 10 ps. Two things keep the sum from the flat slack exactly. An
output's own slack is judged at an end of the load range, while the top's real load lies inside
it, so the sum is below the flat slack there. And the top drives each partition's ``clk`` pin
from a small delay buffer, whose slope (63 ps at SS on ``u_part0`` of a working block layout)
is slower than the sharp edge of the constraints' driver that the partition is signed off with,
so the partition's own clock insertion is a few ps longer in flat timing, which moves its hold
and setup a little against the sum. On the layouts of the record run of commit c821aea the sums
lay between 6.7 ps over and 63.9 ps under the flat slack in the block, and between 6.2 ps over
and 60.4 ps under in the derivative, the most over at SS hold on bus inputs.

The credit is the only one that the split gives, and an integrator's timer must give it too: a
timer without clock reconvergence pessimism removal sees each bus input short by its credit,
9.6 to 17.4 ps at FF and 15.5 to 27.4 ps at SS in the block, and 10.6 to 21.7 ps and 17.8 to
34.7 ps in the derivative, on the layouts of the record run of commit c821aea.

In the shift mode the check's sessions hold the scan enable at the scan flops and leave the clock
gates' test enables free, so that the flops behind the gates are timed. The partition's own
session then counts its budgets from the reference register that the constraints' helper picks
among the flops that the gates' held test enables leave clocked, which sign-off's reading of the
shift mode does not, and its own hold there read up to 1.3 ps short behind ``ri_*`` on one
layout where sign-off found the partition's hold at +2.7 ps. The check gives the partition's own
shift-mode slack for the sums and leaves its judgement to sign-off.

One set serves all eight placements and both orientations for three reasons.

* The partition's budgets count from its own clock, so the flat timing places them on each
  instance at the clock arrival at its ``clk`` pin, and the insertion delay of the top's tree to
  each instance drops out. The spine's side gets the offset between its station flop and that
  pin, and the spread between the early and late arrival at the pin. The top's tree is balanced
  to the partitions, whose register means lie 14.7 to 28.1 ps after the spine's mean at SS in the
  block's layouts measured below.
* South partitions are placed MX, which mirrors in y only. The pins stay on the spine-facing edge
  at the same x, and the partition's own cells and wires are the same in both rows, so its side of
  every budget is identical in all eight instances.
* Only the spine's run changes with the placement. It is longest at the pair farthest from the
  bus's station and shortest at the nearest pair, so a maximum that the farthest pair meets at SS
  holds at every pair, and so does a minimum that the nearest pair meets at FF.

Flat timing proves each bus. ``make checks-flat-timing`` reads the netlists and extracted
parasitics of both levels, with the partition's parasitics on each instance, and times the
functional and shift modes at SS and FF. The bus plan check splits the flat slack at every
partition port into the spine's side and the partition's, as *Scupper-VPC Bus Plan*, section
Reading the tables, describes, and every segment on both sides must be at least 0 ps.
``make checks-port-clocks`` judges both sides at both corners as well. It fails where the spine
takes more than its share at any placement, or where the partition's own paths behind a bus miss
their budget.

On release 1.3's layouts the spine took up to 19.0 ps more than its hold share at FF, on
``fn_*`` at ``u_part6``, because the top's hold repair saw the partitions' real output times
and not their budgets. The bus plan had shown +3.7 ps there, because it took the partition's
hold requirement from the mean clock arrival and not from the reference register's early
arrival, 9.8 ps before it, and at the output driver instead of the port. The hold repair's
margin at the return registers mends it. The table gives the worst segment of each bus over the
eight placements in the release 1.4 run (commit 548f3e6) with the split at the port and that
margin, with setup at SS and hold at FF, in ps.

======  ===============  ===============  ===============  ===============
bus     block, spine     block,           derivative,      derivative,
        setup / hold     partition        spine            partition
                         setup / hold     setup / hold     setup / hold
======  ===============  ===============  ===============  ===============
``ri``  +101.7 / +10.0   +20.6 / +21.3    +69.5 / +10.5    +10.3 / +20.7
``sb``  +100.7 / +27.9   +31.1 / +17.1    +61.4 / +20.8    +47.8 / +24.6
``sq``  +142.1 / +38.2   +49.9 / +33.3    +147.6 / +27.6   +40.4 / +35.6
``ro``  +21.5 / +41.8    +62.3 / +34.7    +17.6 / +43.9    +58.8 / +34.0
``pn``  +84.4 / +44.1    +67.8 / +37.5    +59.0 / +55.8    +76.9 / +35.4
``fn``  +13.1 / +50.4    +65.4 / +36.8    +14.4 / +46.4    +73.0 / +33.2
======  ===============  ===============  ===============  ===============

The spine's tightest setup is on ``fn_*`` from the far pair (``u_part1``) in both variants, and
its tightest hold on ``ri_*`` near the west end (``u_part3`` in the block, ``u_part1`` in the
derivative). After the mend the near pairs' returns keep at least 41.8 ps of hold on the
spine's side at FF (``ro_*`` at ``u_part7`` in the block).

The top's own budgets are 425 ps on every input and 470 ps on every output, against the mean
clock arrival of the spine's registers. The top keeps 941 - 425 - 30 = 486 ps from its west pins
to the ingress registers and 941 - 470 - 30 = 441 ps from the egress output registers to its
east pins. The neighbouring blocks must meet the rest:

* The tracking engine must drive ``in_valid``, ``in_kind``, ``in_first`` and ``in_data``, and
  the coefficient memory controller ``out_ready``, so that they reach the pins at most 425 ps
  after the spine's mean clock edge at SS, and never before that edge at FF.
* Both must capture ``in_ready``, ``out_valid``, ``out_first``, ``out_data`` and ``err_sync`` with
  at most 470 ps for their wire and setup after that edge at SS, and need no hold beyond it at FF.
* ``rst_n``, ``scan_en`` and ``scan_in`` have the input budget and ``scan_out`` the output budget
  in the functional mode. In the shift mode every port has 4,000 ps of the 10 ns period.

Power
-----

Partitions strap on M5 and M6, with their power pins on M6. The top adds M7 straps that meet
the partitions' M6, and an M8 and M9 mesh. Static IR drop is fed from a flip-chip bump array on
M9, each rail on a 50 um pitch with the two rails offset by 25 um, which gives about 50 bumps a
rail on the die. Each bump is taken as points along its M9 straps.

The static drop limit of 3% per rail is shared between the levels, because their drops add. A
partition gets 1.0% and the top 2.0%. A partition's current enters at its M6 pins and travels at
most half its height to a cell, while the top carries the current of all eight partitions and the
spine from the bumps through three metal levels.

============================  ========  =====  ==============
macro                         power     count  total
============================  ========  =====  ==============
fakeram_256x128 (banks)       2 mW      16     32 mW
fakeram7_128x64 (scales)      1 mW      9      9 mW
fakeram7_64x256 (masks)       2 mW      1      2 mW
fakeram_256x64 (norms)        1.5 mW    1      1.5 mW
============================  ========  =====  ==============

A partition's macros draw 5 mW and the hub's 4.5 mW. The logic power is taken from the activity
of the testbench's workload run.

Threshold voltages
------------------

Flops and clock buffers use LVT cells. Other cells may use LVT or RVT freely, and SLVT cells are
allowed on critical paths up to 32% of the cells at each level and overall.

Scan
----

Every flop except the two synchronizer flops is a scan flop, and the design is full scan in the
``shift`` mode. Each level has 8 chains. Top chain c runs from ``scan_in[c]`` through chain c
of ``u_part0`` to ``u_part7`` in order, as the RTL connects them, and then through spine segment
c to ``scan_out[c]``. The segment starts beside ``u_part7`` at the east end of the spine and ends
at the ``scan_out`` pins on the east edge.
The clock gates are the kit's integrated clock gate behind the ``clock_gate`` wrapper, with the
test enable on ``scan_en``. The RTL ties ``scan_out`` to 0, and the flow replaces the flops and
stitches the chains. Nothing but the clock gates reads ``scan_en``.

Within each partition chain and each spine segment, the clock tree stage orders the flops by clock
leaf before any repair: consecutive flops share a leaf where they can, and a chain crosses between
leaves where their arrivals differ least, so that shift hold needs few delay cells. On release
1.4's layouts the chains crossed between leaves 3,734 times in a partition and 6,722 times in the
spine, and 2,572 and 8,576 delay cells sat on those hops. Ordered by leaf, a partition's chains
cross 222 times and the spine's 836 times (layouts of commit b082098, 6 threads).

Floorplan
---------

Partition
~~~~~~~~~

The partition is a rectangle with its long side on the spine and every port on that edge. One
abstract serves both rows: north partitions are placed R0 and south partitions MX, which keeps
every x coordinate, so a pin sits at the same x in both rows.

The height is set by the 84 um banks. It is 95.04 um, a multiple of two cell rows (0.54 um) and
of the M6 pitch (0.064 um), so rows and M6 tracks line up in both orientations. The width is a
multiple of 1.728 um, which is a whole number of M3, M5 and M7 pitches and of placement sites, so
tracks and straps land on the top's grid.

The width follows from the cell area at 53% utilization of the area left by the macros. The
macros take 3,170 um2 (two banks of 16.72 x 84 um and one scale memory of 16.72 x 21.6 um). At the
first estimate of 24,000 cells of 0.15 um2 on average, the cell area is about 3,600 um2 and needs
about 6,800 um2 beside the macros, so

.. math::

   W = \frac{6800 + 3170}{95.04} \approx 104.9 \text{ um},

rounded up to 61 x 1.728 = 105.408 um. The long side stays on the spine only while the cell area
exceeds 0.53 x (95.04^2 - 3,170) = 3,107 um2. That holds at 4 lanes and may fail at 2 lanes, so
the outline is frozen at the chosen ``LANES`` from the first synthesis, and the floorplan check
fails when the width is not larger than the height.

Bank 0 stands on the west flank with its pins east, bank 1 on the east flank with its pins west,
and the scale memory between them. All three sit against the far edge, which leaves a band of
11.04 um along the spine edge for pin escape. The lanes lie between the banks, and the row intake,
fill meter and row output lie along the spine edge.

A partition has 1,283 signal pins (615 inputs and 668 outputs), grouped by interface in bit
order and alternating between M3 and M5. At a pin pitch of 0.144 um on each layer (every fourth
M3 track and every third M5 track), the 642 pins of one layer take 92.4 um of the 105.4 um edge.

The partition routes M1 to M6. Every third M6 track over it (495 of its 1,485 tracks) is left
free for runs over the partition, and the abstract shows the real M6 shapes. The top's buses do
not need them.

Top
~~~

The top is about 520 x 250 um. Four mirrored pairs run from west to east, pair j holding
partition 2j in the north row and 2j + 1 in the south row. The channels between partitions are
about 4 um and never more than 10 um. A spine strip of about 60 um lies between the rows, and an
east column of about 85 um holds the hub and the egress station.

=========================  ==============================================================
dimension                  derivation
=========================  ==============================================================
width, about 520 um        4 x 105.408 + 3 x 4 um channels + 85 um east column
height, about 250 um       2 x 95.04 + 60 um spine strip
=========================  ==============================================================

The decoder and the ingress station sit at the west end of the strip with ``in_*`` on the west
edge. The hub and the egress station sit in the east column at the strip's level, with ``out_*``
on the east edge and the three hub SRAMs along that edge above and below, pins facing the hub.
The spine needs about 21,000 cells, first estimated at 14,000, and the hub and egress station
need about 5,000 um2 with their SRAMs, which sets the east column.

The strip height is set by the long runs. The buses carry about 1,260 wires along the spine. In
a 60 um strip M4 gives 1,250 tracks and M6 gives 937, and each row of partitions adds 495 free
M6 tracks. The buses then take about 40% of the long-run tracks, which leaves the rest to the
spine's own logic. The congestion map of the first placement confirms or changes the strip.

The top routes M1 to M7, and M8 and M9 carry power only.

Four-lane derivative
~~~~~~~~~~~~~~~~~~~~

The four-lane derivative builds the same RTL and testbenches with ``SCUPPER_LANES`` set to 4 on
outlines of its own. Its levels are ``scupper_l4_part`` and ``scupper_l4``, and any make target
with the suffix ``-l4`` (or ``LANES=4``) builds it in ``build/l4``. Ports, buses, latencies, the
schedule and the clocking are those of the block, with ``TONE_CYCLES`` at 8, so that a block takes
1,328 cycles instead of 2,104.

The partition's outline is frozen with the four-lane netlist, by the rule that sized the block's.
At the floorplan its cells take 4,771.5 um2, so

.. math::

   W = \frac{4771.5 / 0.53 + 3170.1}{95.04} = 128.1 \text{ um},

rounded up to 75 x 1.728 = 129.6 um (12,317 um2). It starts at 52.2%, against 53.1% one width step
narrower. The height, the macros and their places, the pin groups and layers, the free M6 tracks
(every third) and the one abstract for both rows are those of the block. The 1,283 pins lie
0.099 um apart along the 129.6 um spine edge.

The top keeps the block's floorplan with the wider partitions.

=========================  ==============================================================
dimension                  derivation
=========================  ==============================================================
pair pitch, 133.056 um     129.6 um partition + 3.456 um channel
east column at 532.224 um  4 pair pitches, then the hub and egress column of about 85 um
die, 618.624 x 250.29 um   rounded up to the grid step; the height is the block's
=========================  ==============================================================

Every bus keeps latency 1 at all eight placements, so the package's transport constants
(``FILL_LATENCY``, ``DROP_WAIT`` and the egress station's round trip) are unchanged.

The east column's port buffers and egress registers switch more often than in the block, because
a block of rows passes in 1,328 cycles. With the block's grid (M8 and M9 straps of 1.6 um on a
12.096 um pitch) the output buffers at the east edge dropped 2.6% on ``VDD``. The derivative's
M8 and M9 straps are 2.0 um wide on a 6.048 um pitch, and its bump array is centred on the die in
x, with the first ``VDD`` column at 9.312 um and the first ``VSS`` column 25 um east of it.

Figures from the RTL and later runs
-----------------------------------

The figures below are not fixed by this specification. Each comes from the RTL or from the run
named in the last column (records under ``runs/``). TC stands for TONE_CYCLES, which is 16 at the
chosen 2 lanes. Figures that rest on the SRAMs' typical-only views are estimates.

=================================  =========  ====================  ==================================
figure                             estimate   value                 source
=================================  =========  ====================  ==================================
reset tree depth D                 at most 7  2, plus 1 in the      RTL (``reset_tree``)
                                              partition
egress FIFO threshold H, depth     2, 6       2, 6                  RTL (``egress_station``)
PASS_LATENCY, EMIT_LATENCY,        TC + 15,   31, 24, 30            RTL package, 2 lanes
EMIT_SCALE_READ_LAST               TC + 8,
                                   TC + 14
``LANES``                          4          2                     first synthesis (run 1)
partition cells, synthesized       24,000     23,136                release 1.4 run
spine cells, synthesized           21,000     25,672                release 1.4 run
partition outline                  105.408    114.048 x 95.04 um    frozen with the RTL
                                   x 95.04
``block_cycles``, 2 lanes          2,110      2,104                 testbench workload (run 7)
``block_cycles``, 4 lanes          1,308      1,328                 testbench workload (run 7)
partition bus port budgets         550, 600   in 0 to 650 ps,       flat routed timing, bus plan
                                              out 0 to 690 ps
bus latency, every bus             1 cycle    1 cycle               bus plan, own check
worst bus segment slack            none       setup +13.1 ps,       bus plan, release 1.4 run
                                              hold +10.0 ps
partition power, workload          none       20.7 mW               release 1.4 run
partition static IR drop           1.0%       0.49%                 release 1.4 run
derivative partition cells,        none       30,155                release 1.4 run
synthesized
derivative spine cells,            none       25,709                release 1.4 run
synthesized
derivative partition outline       53%        129.6 x 95.04 um      frozen with the derivative's
                                   starting                         netlist
derivative worst bus segment       none       setup +10.3 ps,       bus plan, release 1.4 run
slack                                         hold +10.5 ps
derivative partition power         none       23.4 mW               release 1.4 run
derivative partition static IR     1.0%       0.47%                 release 1.4 run
drop
=================================  =========  ====================  ==================================

RTL freeze
----------

The RTL is frozen at commit 607b52a (``LANES`` = 2). The partition outline is frozen with it at
114.048 x 95.04 um (10,839 um2), the width that 53% starting utilization of the area left by the
macros gives for the synthesized cell area (52.7%, against 53.8% one width step narrower). Later
RTL changes need a reason from a report, a review or a failing test.

In release 1.3's recorded run (commit 4d0c964) the clock gating took the partition's cell area at
floorplan from 4,031 to 3,716 um2, so the frozen outline now starts at 48.5% utilization, while the
floorplan check still judges the outline with release 1.2's cells (52.57%, against 53.72% one
width step narrower).

The four-lane derivative's partition outline is frozen at 129.6 x 95.04 um (12,317 um2) with the
four-lane netlist of commit 8ab2dd1, whose cells take 4,771.5 um2 at the floorplan (52.16%,
against 53.12% one width step narrower). The floorplan check judges it with that cell area.
