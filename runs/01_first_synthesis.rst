First synthesis and the lane count
==================================

The first synthesis of both levels ran at 941 ps on the slow corner with the
three threshold flavors and the memories' views, before any layout. It set
``LANES``, because the specification asks for the lane count nearest 24,000
cells per partition.

======================================  =======  =========  ==========  ===========
Level and setting                       Cells    Registers  SLVT share  Estimate
======================================  =======  =========  ==========  ===========
Partition, 4 lanes                      37,474   7,635      16.1%       -26 ps
Partition, 4 lanes, inferred gates      32,249   7,635      11.9%       met
Partition, 2 lanes                      27,210   6,479      13.2%       -7 ps
Partition, 2 lanes, release flow        26,654   6,513      n/a         -13 ps
Spine, partitions as boxes              29,037   8,987      6.8%        +1 ps
======================================  =======  =========  ==========  ===========

The estimate is the synthesis tool's own view of placed timing. Its misses at
the partition lie on the ``ro_data`` and ``fn_part`` output ports, and the
placed runs after it show +61 ps there.

Decision
--------

Two lanes give 27,210 cells, 3,210 over the estimate of 24,000, against
13,474 over at four lanes, so ``LANES`` is 2. A block then takes 2,104 cycles
in the workload run, against a bound of 3,072 (the figure 4,208 against the
goal of 6,144). The partition outline follows from this cell area (see
*Scupper-VPC Specification*, section Floorplan).

The spine is 38% over its estimate of 21,000 cells and within the planned
28,000 times 1.5. Most of it is the update engine (13,674 cells), whose
multiplies are split into byte-wise partial products for timing, and the
egress FIFO (7,772).

What was not checked
--------------------

The four-lane rows come from the partition RTL before its last changes.
The 2-lane row of the release flow is the netlist that the later layout runs
use.
