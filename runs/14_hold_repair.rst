Release 1.5: hold repair at its cause
=====================================

Release 1.4 met every target, but its hold repair had grown to a third of the spine's cells:
19,589 delay cells at the block's top and 3,330 in each partition, about 46,000 over the block.
This record traces those cells by class on release 1.4's layouts and then follows each change
with the same table.

The trace
---------

``make hold-trace-part`` and ``make hold-trace-top`` (``-l4`` for the derivative) write the
table of a level to ``hold_trace_part.txt`` and ``hold_trace_top.txt`` in the variant's checks
folder. The cells are the hold repair's own instances (``hold*``) in the final database, each
counted in the class of the endpoints that its output reaches through buffers and other delay
cells. Cells whose endpoints fall in more than one class are counted as shared. The slack before
repair is each class's worst hold slack on the tree stage's database before any repair
(``4_0_tree.odb``), timed as that stage times it, in the functional mode with wires estimated
from placement.

Release 1.4 before any change
-----------------------------

The tables below come from the release 1.4 layouts of commit 548f3e6, rebuilt to
``4_0_tree.odb`` at 8 threads. The rebuilt ``4_1_cts`` databases are identical to the release's.
Slack is in ps, FF at the fast corner and SS at the slow one, and "below 0" counts endpoints.

Block partition, 3,330 cells, 206.5 um2:

=================================  =====  ========  ==========  ========  ==========  ========
class                              cells  area um2  FF below 0  FF worst  SS below 0  SS worst
=================================  =====  ========  ==========  ========  ==========  ========
scan shift, across clock leaves    2,572  151.1     123         -12.2     0           +2.0
scan shift, same leaf and ports    9      0.7       8           -23.7     8           -36.4
input ports (``ri`` 565)           639    48.4      608         -24.5     605         -35.9
memory inputs                      34     2.0       0           +1.8      0           +47.1
other functional                   75     4.4       0           +2.0      0           +23.3
shared                             1      0.1
=================================  =====  ========  ==========  ========  ==========  ========

Block top, 19,589 cells, 1,307.1 um2:

=================================  =====  ========  ==========  ========  ==========  ========
class                              cells  area um2  FF below 0  FF worst  SS below 0  SS worst
=================================  =====  ========  ==========  ========  ==========  ========
scan shift, across clock leaves    8,576  563.1     1,901       -30.1     295         -27.3
scan shift, same leaf              425    35.8      0           +11.0     0           +33.9
scan shift, top to partition       19     1.4       0           +5.7      0           +25.7
return buses (``u_part6``, 7)      5,674  389.8     0           +20.0     0           +58.3
broadcasts (``ri``)                158    9.2       0           +38.1     0           +100.7
top inputs (``in_data``)           1,541  114.7     563         -36.1     560         -53.2
other functional                   2,823  170.7     233         -10.5     8           -9.7
shared (most functional and scan)  373    22.5
=================================  =====  ========  ==========  ========  ==========  ========

Derivative partition, 4,071 cells, 263.3 um2:

=================================  =====  ========  ==========  ========  ==========  ========
class                              cells  area um2  FF below 0  FF worst  SS below 0  SS worst
=================================  =====  ========  ==========  ========  ==========  ========
scan shift, across clock leaves    3,138  185.0     329         -17.4     14          -7.2
scan shift, same leaf and ports    8      0.7       8           -33.3     8           -42.4
input ports (``ri`` 611)           697    64.3      609         -34.5     608         -43.4
memory inputs                      13     0.8       0           +3.3      0           +60.3
other functional                   209    12.2      0           +2.8      0           +29.7
shared                             6      0.3
=================================  =====  ========  ==========  ========  ==========  ========

Derivative top, 19,569 cells, 1,290.0 um2:

=================================  =====  ========  ==========  ========  ==========  ========
class                              cells  area um2  FF below 0  FF worst  SS below 0  SS worst
=================================  =====  ========  ==========  ========  ==========  ========
scan shift, across clock leaves    8,844  586.0     2,060       -39.4     419         -42.2
scan shift, same leaf              425    35.9      0           +11.4     0           +34.2
scan shift, top to partition       21     1.5       0           +13.8     0           +47.5
return buses (``u_part6``, 7)      4,225  276.3     0           +45.0     0           +100.7
broadcasts (``ri``)                230    13.4      0           +47.3     0           +114.4
top inputs (``in_data``)           1,584  116.6     530         -38.2     528         -61.1
other functional                   3,772  231.9     324         -20.0     7           -17.0
shared (most functional and scan)  468    28.4
=================================  =====  ========  ==========  ========  ==========  ========

The full tables, with every sub-class and the same table after the tree stage's repair, are the
trace's own output and are not repeated here. Three things stand out.

* No return bus endpoint is below 0 before repair. All 5,674 cells of that class at the block's
  top come from the 75 ps hold margin that the top's repair keeps at the return registers, and
  nearly all of them sit on the near pair's branches (``u_part6`` 2,563, ``u_part7`` 2,191).
* Scan shift is the largest class at both levels, and nearly all of it lies on hops between
  flops on different clock leaves. In the block partition 2,572 cells serve 123 endpoints below
  0 at FF and 1,438 below the repair's 5 ps margin. The 425 cells on same-leaf hops at the top
  sit on endpoints that had at least 11 ps before repair; they were not traced further.
* The partition's input ports need up to 36 ps at SS behind a minimum of 0 ps, which each of the
  eight partitions pays on about 600 pins.

Most of the top's cells come after the tree stage. At the block's top, the tree stage's hold
repair stopped at its buffer limit with 8,587 cells, and the global route stage added 9,437 for
408 endpoints (derivative 9,163 for 164).
