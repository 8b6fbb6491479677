Scupper-VPC Interface
=====================

Scupper-VPC takes precoder rows and configuration packets on one 512-bit valid/ready stream and
emits the rescaled rows on another. This document gives every port of the top level
(``scupper``) and of the partition (``scupper_part``), the packet formats, and the behaviour that
you can see at the ports, including the outcome wherever two requests meet. The values of the
emitted rows are fixed by *Scupper-VPC Specification*, section Arithmetic, and the reference
model computes them.

Top ports
---------

====================  ====  =====  ==============================================================
port                  dir   width  description
====================  ====  =====  ==============================================================
``clk``               in    1      clock, 941 ps
``rst_n``             in    1      reset, active low, asynchronous assertion
``in_valid``          in    1      a transfer is offered
``in_ready``          out   1      the transfer is taken at the rising edge (register output)
``in_kind``           in    2      0 row, 1 mask packet, 2 control packet, 3 status packet
``in_first``          in    1      on a row, the first row (tone 0, line 0) of a symbol
``in_data``           in    512    row or packet
``out_valid``         out   1      an emitted row is offered (register output)
``out_ready``         in    1      the row is taken at the rising edge
``out_first``         out   1      the row is tone 0, line 0 of a symbol, valid only with
                                   ``out_valid`` (register output)
``out_data``          out   512    the emitted row (register output)
``err_sync``          out   1      sticky sync error, cleared by reset or a status packet's clear
``scan_en``           in    1      scan shift enable
``scan_in``           in    8      scan chain inputs
``scan_out``          out   8      scan chain outputs
====================  ====  =====  ==============================================================

A transfer happens at a rising edge of ``clk`` where valid and ready are both high. An input
transfer that has not been taken may be changed or withdrawn. Once ``out_valid`` is high it stays
high until the row is taken, and ``out_first`` and ``out_data`` stay stable while ``out_valid`` is
high and ``out_ready`` low. ``in_ready`` never depends on the inputs of the same cycle, and no
input reaches an output in the same cycle.

Rows
----

A row carries sixteen complex coefficients in two's complement.

===================  ========================  ==============================
field                bits                      value
===================  ========================  ==============================
real part, column j  ``data[32j+15:32j]``      signed 16 bits
imaginary part       ``data[32j+31:32j+16]``   signed 16 bits
===================  ========================  ==============================

A symbol is 32,768 rows: 2,048 tones, tone-major, lines 0 to 15 within each tone. Block b holds
tones 32b to 32b + 31, which are 512 rows. The emitted rows use the same layout.

Packets
-------

A mask packet (``in_kind`` = 1) writes the mask limits of one block index. Bits not listed are
ignored.

==========  =======================  ==============================================
field       bits                     value
==========  =======================  ==============================================
A, line j   ``data[16j+15:16j]``     mask amplitude of line j, unsigned, j = 0 to 15
block       ``data[261:256]``        block index b within a symbol, 0 to 63
==========  =======================  ==============================================

A control packet (``in_kind`` = 2) sets the iteration count. Bits not listed are ignored.

==========  =======================  ==============================================
field       bits                     value
==========  =======================  ==============================================
count       ``data[1:0]``            iteration count N minus 1, so N is 1 to 4
==========  =======================  ==============================================

A status packet (``in_kind`` = 3) clears ``err_sync``. Bits not listed are ignored.

==========  =======================  ==============================================
field       bits                     value
==========  =======================  ==============================================
clear       ``data[0]``              1 clears ``err_sync``, 0 changes nothing
==========  =======================  ==============================================

A status packet changes no other state: no mask word, no iteration count, no row in flight and
no position in the symbol. ``in_first`` is ignored on it as on every packet. Release 1.1 accepted
and discarded every transfer with ``in_kind`` = 3, so a host that has been sending such
transfers with ``data[0]`` = 1 now sees ``err_sync`` fall after them, and nothing else changes.

Registers
---------

These registers shape the output. Only ``err_sync`` has a port, and you observe the others
through the emitted rows.

===================  =============  ===========  =============================================
register             size           reset        written by
===================  =============  ===========  =============================================
iteration count      2 bits         N = 4        control packet
mask memory          64 x 16 x 16   0xFFFF       mask packet, at its block index
bank mask, 2 banks   16 x 16 bits   none         the mask word of a block, at its seal
bank count, 2 banks  2 bits         none         the iteration count, at the block's seal
``err_sync``         1 bit          0            set by a sync error, cleared by a status
                                                 packet, see Symbol sync
===================  =============  ===========  =============================================

A block is sealed when its last row is accepted. At that point the mask word at its block index
and the iteration count are copied into the registers of the bank that holds the block, and the
block is processed with them.

Normal operation
----------------

After reset you send a row with ``in_first`` and then the rest of the symbol, with packets
anywhere between rows. Every block is emitted once its last row has been accepted, as 512 rows in
input order, and blocks leave in input order. ``out_first`` is high on the first row of block 0
of each symbol and low on every other row. The emitted values are exactly those of the reference
model for the block's rows, bank mask and bank count. With ``out_ready`` high, the first row of
a block leaves no later than 2 x 6,144 / ``LANES`` cycles after its last row is accepted.

``in_ready`` falls only in these cases, and you must not rely on its pattern within them:

* during reset and until the mask fill after reset ends
* after the last row of each block, until the block's first update has read its fill powers
* before the first row of a block, until that block's bank is free
* during a restart, until 24 cycles (DROP_WAIT) after the last row that went to the partitions,
  which can be as few as 2 cycles (see Symbol sync)
* when ``out_ready`` has been low long enough to stop processing

With ``out_ready`` high and rows offered in every cycle, and up to one mask, one control and one
status packet between the rows of each block, N = 4, a block is emitted every ``block_cycles``
cycles on average, and ``block_cycles`` times ``LANES`` is at most 6,144 (1,536 cycles at 4
lanes).

Requests that meet
------------------

========================================  =======================================================
case                                      outcome
========================================  =======================================================
packet against a block's seal             A packet applies to every block whose last row is
                                          accepted after it, and to no block sealed before it.
                                          A packet between the rows of block b applies to block
                                          b. A packet after its last row applies from the next
                                          block on.
mask write against its read               The seal of a block reads the mask word of its block
                                          index after every mask packet accepted before its last
                                          row. Of two mask packets for one block index, the later
                                          one wins. The same holds for control packets.
``in_first`` inside a symbol              A restart. ``err_sync`` is set. Rows of the unfinished
                                          block are never emitted. Blocks sealed before it are
                                          emitted first, in order. The row becomes tone 0, line
                                          0 of a new symbol and later leaves with ``out_first``
                                          once its block is complete.
row without ``in_first`` while waiting    After reset or after the last row of a symbol (tone
                                          2047, line 15), every row without ``in_first`` is
                                          accepted, discarded and sets ``err_sync``. Packets are
                                          still processed. The next row with ``in_first`` starts
                                          a symbol.
``out_ready`` low in an emit pass         ``out_valid`` and the row stay as they are. Processing
                                          stops in step, then the input stalls. No row is lost or
                                          duplicated and the order is kept.
reset in mid-traffic                      Every row, packet and emitted row in flight is lost.
                                          The masks return to 0xFFFF, N to 4, ``err_sync`` to 0,
                                          and the decoder waits for ``in_first``.
first transfer after reset                No transfer is taken at the first 64 rising edges after
                                          ``rst_n`` rises. ``in_ready`` stays low until the mask
                                          fill ends, and the first transfer then taken is
                                          processed in the reset state.
iteration count 1                         One update, the safe rule on the fill powers, then the
                                          emit pass.
iteration count 4                         Three line-rule updates with a measure pass after
                                          each, the safe rule, then the emit pass.
status packet                             Only ``err_sync`` can change, and it is not a row for
                                          symbol sync. With ``data[0]`` = 0 nothing changes.
clear against an earlier error            Transfers act on ``err_sync`` in the order in which
                                          they are accepted. A clear accepted after the row that
                                          set ``err_sync`` leaves it low.
clear against a later error               A row accepted after the clear that sets ``err_sync``
                                          (a restart, or a row without ``in_first`` while
                                          waiting) sets it again.
clear during a restart                    A clear accepted after the restart row waits until the
                                          restart ends, then clears ``err_sync``. The rows of the
                                          unfinished block are still discarded, and the restart
                                          row still starts the new symbol. ``err_sync`` stays
                                          high until the clear acts.
clear while waiting for ``in_first``      ``err_sync`` falls and the decoder keeps waiting. The
                                          next row without ``in_first`` is discarded and sets
                                          ``err_sync`` again.
clear in the first transfer after reset   ``err_sync`` is low and stays low. The decoder keeps
                                          waiting for ``in_first``.
========================================  =======================================================

Symbol sync
~~~~~~~~~~~

The decoder is waiting after reset and after the last row of a symbol, and in a symbol
otherwise. It takes transfers from the input registers in the order in which they were accepted,
and holds them there during a restart and after the last row of a block, until that block's
first update has read its fill powers. A transfer acts on ``err_sync`` only once the decoder has
taken it. ``err_sync`` takes the value that a transfer leaves no later than 16 cycles after the
decoder takes the transfer, and it never shows a value that no prefix of the accepted transfers
leaves. The input registers hold two transfers, so the decoder has taken a transfer once two later
transfers have been accepted. When the decoder holds nothing, ``err_sync`` takes a transfer's value
no later than 16 cycles after the transfer is accepted. Once set, ``err_sync`` stays high until
reset or a clear.

===========  ======================  ==========================================================
state        row                     outcome
===========  ======================  ==========================================================
waiting      ``in_first`` = 1        starts a symbol at tone 0, line 0
waiting      ``in_first`` = 0        discarded, ``err_sync`` set
in a symbol  ``in_first`` = 0        next row position
in a symbol  ``in_first`` = 1        restart, ``err_sync`` set, unfinished block dropped
===========  ======================  ==========================================================

A restart on the first row of a block drops nothing, but it still sets ``err_sync`` and still
stalls the input.

Reset
~~~~~

``rst_n`` must stay low for at least RESET_MIN_CYCLES = 8 cycles with ``clk`` running. Within
the first 8 rising edges after ``rst_n`` falls, ``in_ready``, ``out_valid`` and ``err_sync`` go
low. Once low, they stay low for the rest of the reset, and ``in_ready`` stays low until the
mask fill after it ends. Before they fall, a transfer can still complete on either port. An input
taken then is lost, and a row taken then is a correct row of the interrupted stream.

Partition ports
---------------

Partition p (``u_part0`` to ``u_part7``, strap ``part_id`` = p) owns lines 2p and 2p + 1. Every
port lies on the spine-facing edge. Every input is captured by a flop in the partition and every
output is driven by a flop, and a partition drives zeros on an output bus whenever its valid is
low.

================  ====  =====  ==============================================================
port              dir   width  description
================  ====  =====  ==============================================================
``clk``           in    1      clock
``rst_n``         in    1      synchronous reset from the spine's reset tree, active low
``part_id``       in    3      strap p
``ri_valid``      in    1      a row this cycle
``ri_drop``       in    1      drop marker, never with ``ri_valid``
``ri_line``       in    4      line of the row
``ri_tone``       in    5      tone within the block
``ri_bank``       in    1      bank that the row's block fills
``ri_data``       in    512    the row
``sb_valid``      in    1      a scale word
``sb_addr``       in    7      {tone[4:0], word[1:0]}
``sb_data``       in    64     scales of columns 4w to 4w + 3, column 4w + c at [16c+15:16c]
``sq_start``      in    1      one-cycle pulse that starts a pass
``sq_emit``       in    1      with ``sq_start``, 1 for the emit pass, 0 for a measure pass
``sq_bank``       in    1      with ``sq_start``, the bank to read
``sq_first``      in    1      with ``sq_start`` of an emit pass, the block is block 0
``sq_hold``       in    1      hold, a level
``ro_valid``      out   1      an emitted row
``ro_first``      out   1      with ``ro_valid``, tone 0, line 0 of a symbol (partition 0)
``ro_data``       out   512    the row
``pn_valid``      out   1      pass powers of one tone
``pn_part``       out   3      equal to ``part_id``
``pn_tone``       out   5      tone within the block
``pn_data``       out   64     power of line 2p in [31:0], of line 2p + 1 in [63:32]
``fn_valid``      out   1      fill powers of one tone
``fn_part``       out   3      equal to ``part_id``
``fn_tone``       out   5      tone within the block
``fn_data``       out   64     unscaled powers, laid out as ``pn_data``
``scan_en``       in    1      scan shift enable
``scan_in``       in    8      scan chain inputs
``scan_out``      out   8      scan chain outputs
================  ====  =====  ==============================================================

The ports form these buses. The latency is one cycle from a spine flop to the partition's input
flop, and one cycle from the partition's output flop to the spine's capture flop, the same for
every partition.

===============  ==========================================  =====  ==================
bus              ports                                       width  direction
===============  ==========================================  =====  ==================
ingress rows     ``ri_valid``, ``ri_drop``, ``ri_line``,     524    spine to partition
                 ``ri_tone``, ``ri_bank``, ``ri_data``
broadcast        ``sb_valid``, ``sb_addr``, ``sb_data``      72     spine to partition
commands         ``sq_start``, ``sq_emit``, ``sq_bank``,     5      spine to partition
                 ``sq_first``, ``sq_hold``
egress rows      ``ro_valid``, ``ro_first``, ``ro_data``     514    partition to spine
pass powers      ``pn_valid``, ``pn_part``, ``pn_tone``,     73     partition to spine
                 ``pn_data``
fill powers      ``fn_valid``, ``fn_part``, ``fn_tone``,     73     partition to spine
                 ``fn_data``
===============  ==========================================  =====  ==================

Partition timing
~~~~~~~~~~~~~~~~

The cycle of a value below is the cycle in which it is on the partition's port. These constants
are set in the package ``scupper_pkg``, and every unit uses them by name.

=====================  =====================================  ==========================================
constant               value                                  meaning
=====================  =====================================  ==========================================
TONE_CYCLES            32 / LANES                             cycles a tone in a measure pass
FILL_LATENCY           16                                     last row of a tone to its ``fn_`` word
DROP_WAIT              24                                     last ``ri_valid`` to ``ri_drop``, at least
PASS_LATENCY           set by the partition                   pass start to the first ``pn_`` slot
EMIT_LATENCY           set by the partition                   pass start to the first ``ro_`` slot
EMIT_SCALE_READ_LAST   set by the partition                   last read of tone k, less 16k
MEASURE_READ_END       32 TONE_CYCLES                         next ``sq_start`` after a measure pass
EMIT_READ_END          16 x 31 + EMIT_SCALE_READ_LAST + 1     next ``sq_start`` after an emit pass
=====================  =====================================  ==========================================

Ingress. A partition takes a row when ``ri_valid`` is high and ``ri_line[3:1]`` equals
``part_id``. Rows can come in every cycle. A partition's own rows come in pairs, line 2p and
then line 2p + 1 of the same tone, and the next pair starts at least 15 cycles after the row of
line 2p + 1, so a partition gets at most two rows in any 16 consecutive cycles. The spacing lets
the fill meter report each pair before the powers of the next pair reach it. The decoder's line
order gives this spacing. Word w of the row
(``data[128w+127:128w]``) is written to bank ``ri_bank`` at address {``ri_tone``, ``ri_line[0]``,
w}.

Fill powers. ``fn_valid`` is high exactly FILL_LATENCY cycles after the cycle in which the tone's
row of line 2p + 1 was on the port, so two partitions never drive ``fn_`` in the same cycle. By
then the row has been written into its bank.

Drop marker. ``ri_drop`` discards a tone of which only line 2p has arrived and empties the
intake. The spine sends it at least DROP_WAIT cycles after the last ``ri_valid``.

Broadcast. A word with ``sb_valid`` in cycle t is written into the local scale memory at
``sb_addr`` in cycle t + 1, or t + 2 if a lane read takes cycle t + 1. The hub leaves at least
one idle cycle between two words.

Passes. ``sq_start`` in cycle t0 starts a pass. Every cycle from t0 on in which ``sq_hold`` is
low is a pass cycle, numbered from 0, and a held cycle gets no number. A held cycle freezes the
partition's read side: lane issue, lanes, accumulators, emit buffer, slot counters and the
``ro_`` and ``pn_`` outputs. Broadcast writes and the fill side never stop. The outputs follow the
pass cycles through the partition's input flop and output flop, so the output that the table
below places at pass cycle c is on the port two cycles after pass cycle c - 2. Without hold that
is pass cycle c itself, and each held cycle t inserts one idle output cycle at t + 2, with
``ro_valid`` and ``pn_valid`` low.

=========  =====================================================================================
pass       outputs and reads of partition p
=========  =====================================================================================
measure    Tone k is read in pass cycles from TONE_CYCLES k on. Its ``pn_`` word is on the port
           at pass cycle PASS_LATENCY + TONE_CYCLES k + p, in slot p. Every read is issued before
           MEASURE_READ_END.
emit       The row of tone k, line 2p + h (h = 0, 1) is on ``ro_`` at pass cycle EMIT_LATENCY +
           16k + 2p + h. The scale and bank words of tone k are read at or before pass cycle 16k
           + EMIT_SCALE_READ_LAST. Every read is issued before EMIT_READ_END.
=========  =====================================================================================

A partition accepts the next ``sq_start`` at any pass cycle from MEASURE_READ_END (after a
measure pass) or EMIT_READ_END (after an emit pass), while the tail of the running pass still
comes out on its own schedule. The sequencer never sends it earlier.

Pacing. During an emit pass, no broadcast word of tone k reaches a partition from pass cycle 16k
to pass cycle 16k + EMIT_SCALE_READ_LAST + 3. A word that comes earlier, such as one of the last
words of the final update, is written before the emit pass reads tone k and is used by it. A word
that comes later, from update 1 of the next block, is not read by the pass. The bank of an emit
pass is free for filling after pass cycle 16 x 31 + EMIT_SCALE_READ_LAST + 4.

Scale reads. A pass reads each word of the local scales once, for both rows of its tone. Word w
of tone k is read at pass cycle n = TONE_CYCLES k + w TONE_CYCLES / 4 of a measure pass, and at
n = 2p + 16k + w TONE_CYCLES / 4 of an emit pass. The read takes the memory in the cycle after
pass cycle n + 1, so it returns the last word for its address that was on ``sb_`` before pass
cycle n + 1. A word can therefore meet a read of its own address in a measure pass, which no rule
forbids, and any scale read in the first cycle of a reset.

====================================  ========================================================
case                                  outcome
====================================  ========================================================
word of tone k during the reads of    The read of pass cycle n uses a word that came in pass
tone k in a measure pass              cycle n or earlier, or in a held cycle after pass cycle
                                      n. A word that comes in pass cycle n + 1 or later is
                                      not used by that read. Each word is read on its own,
                                      so the ``pn_`` word of tone k can take columns 4w to
                                      4w + 3 from a new word and the other columns from old
                                      ones.
word of tone k during the reads of    Not allowed (rule 9).
tone k in an emit pass
word before a reset (cycle f - 1 or   Written, also where the write falls in the reset.
earlier, ``rst_n`` low from cycle f)
word in the first cycle of a reset    Written, unless cycle f is pass cycle n + 1 of the
(cycle f)                             running pass and a scale read is at pass cycle n. The
                                      word is then lost and its address keeps the earlier
                                      word.
====================================  ========================================================

Partition input rules
~~~~~~~~~~~~~~~~~~~~~

The partition is correct for every input sequence that keeps the rules below, and a spine must
keep them. A testbench at the partition's ports should use every sequence that they allow, not
only the ones that this spine's sequencer and hub produce.
Every figure comes from the package constants, so the rules hold at both lane counts.

The partition registers ``rst_n`` once, so its logic is in reset from the cycle after ``rst_n``
falls to the cycle after it rises. ``rst_n`` must stay low for at least RESET_MIN_CYCLES cycles,
and the spine's reset tree holds it low for two cycles more than the top's pin. In the first cycle
of a reset the inputs may still carry the spine's last transfer, which the partition discards,
apart from a broadcast word (see Scale reads). From the second cycle of the reset to the first
cycle after ``rst_n`` rises, the valid and command inputs must be low, because the partition would
lose a transfer in those cycles without notice. A reset loses the running pass, every power in
flight and every row that the intake has not yet written. If ``rst_n`` falls in cycle f, a row that
was on the port in cycle f - 1 or later is never written, a row from cycle f - 8 or earlier is
written in full, and a row in between may be written in part. The banks and the local scales keep
their contents, so a pass after the reset reads what was written before it. No row, drop or pass
from before a reset constrains the inputs after it, so every spacing rule starts afresh.

``part_id`` is a strap and never changes, and ``scan_en`` is low in functional operation.
``sq_emit``, ``sq_bank`` and ``sq_first`` are read only with ``sq_start``, and the data, line,
tone, bank and address inputs only with their valid, so they may take any value otherwise.

A held cycle has no pass-cycle number. Where a rule counts pass cycles, a held cycle counts as
the pass cycle that follows it, so a rule that allows an input from pass cycle c also allows it
in a held cycle after pass cycle c - 1.

====  ==========================================================================================
bit   rule
====  ==========================================================================================
0     ``rst_n`` stays low for at least RESET_MIN_CYCLES cycles.
1     ``ri_valid``, ``ri_drop``, ``sb_valid``, ``sq_start`` and ``sq_hold`` are low from the
      second cycle of a reset to the first cycle after it.
2     ``part_id`` never changes.
3     ``scan_en`` is low.
4     ``ri_drop`` is never high with ``ri_valid``.
5     The partition's rows come in pairs: a row of line 2p, then a row of line 2p + 1 with the
      same tone and bank. A drop marker or a reset may end a pair after its first row.
6     The partition's next row comes at least 15 cycles after its row of line 2p + 1.
7     ``ri_drop`` comes at least DROP_WAIT cycles after the last ``ri_valid`` of any line.
8     Two broadcast words are at least two cycles apart.
9     During an emit pass, no broadcast word of tone k (``sb_addr[6:2]`` = k) comes from pass
      cycle 16k to pass cycle 16k + EMIT_SCALE_READ_LAST + 3.
10    ``sq_start`` comes at pass cycle MEASURE_READ_END or later of a measure pass, and at pass
      cycle EMIT_READ_END or later of an emit pass. It is therefore a one-cycle pulse. The first
      pass after a reset may start in any cycle that rule 1 allows.
11    No row of the partition for bank b comes from the ``sq_start`` of a pass on bank b to pass
      cycle MEASURE_READ_END + 3 of a measure pass, or EMIT_READ_END + 3 of an emit pass.
12    ``sq_start`` for bank b comes at least FILL_LATENCY cycles after the partition's last row
      for bank b.
====  ==========================================================================================

Rules 5, 11 and 12 follow from the partition's units. The fill meter reports a pair with the
tone of its second row and the power of its first, so a second row without its first would be
reported with a stale power. A fill write takes the bank's single port, so a read in the same
cycle is lost. A held pass repeats its last bank read, which keeps the bank busy for up to three
pass cycles after the last read is issued. The intake writes a row into its bank within 9 cycles,
so a pass that starts FILL_LATENCY cycles after the row never meets the write.

The testbench checks the rules with the module ``partition_input_rules`` (``tb``). It takes the
partition's inputs by their port names and sets bit n of ``broken`` in every cycle in which rule
n is broken. It arms itself in the first cycle in which ``rst_n`` is low and flags nothing before
that, so the inputs are free until the first reset.

Four details of the partition have no effect on its outputs, so no testbench can show them. Three
of them rest on these rules: the clear of the intake and the fill meter by a drop marker (rule
7), the fill meter's load of the first row's power on the row's last word only (rule 6), and at
two lanes the address that a held cycle gives the repeated bank read (rule 10). The fourth, the
emit delay that the pass engine keeps while it is idle, is never read. ``make proofs`` proves an
invariant of the unchanged RTL for each, under these rules, from any start state and for every
``part_id``. Two written steps for each, kept with the proofs in ``tests/proofs``, lead from the
invariant to outputs and memory pins that do not depend on the detail. ``make proofs-faults``
shows that each of the first three proofs fails once its rule is dropped, and that the fourth
fails for a change of the delay that a pass shows.
