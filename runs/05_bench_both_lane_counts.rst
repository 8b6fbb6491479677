Testbench, coverage and mutants
===============================

The top-level testbench runs twelve times under the sign-off command's bench
check, which builds it with Verilator and runs it from the project root.

First run
---------

The first sign-off bench run, on the RTL of that hour at 4 lanes, failed four
runs on the watchdog::

   fail run/test=gaps,seed=3: BENCH FAIL gaps: cycle 400000: watchdog:
   run not finished after 400000 cycles

The same runs passed in the team's own simulator builds. The RTL changed in
the spine while the run was in progress, and the failure did not come back on
any later commit, at 4 or at 2 lanes, so its cause was not isolated. It is
listed here because it was seen.

Results
-------

=====================================  ==================  ==================
Check (commit)                         2 lanes             4 lanes
=====================================  ==================  ==================
bench, 12 runs (913c5c0, 607b52a)      15 of 15, 26 s      15 of 15, 20 s
``block_cycles``                       2,104               1,328
block_cycles x lanes (goal 6,144)      4,208               5,312
coverage (78186ac)                     pass                not run
mutants (78186ac)                      pass, 1 survivor    not run
gatesim, partition (607b52a)           24 of 24            not run
=====================================  ==================  ==================

The 4-lane column comes from a copy of the tree with ``LANES`` set to 4 in the
package, with the sign-off command's design, bench checks only.

The surviving mutant is ``u_part7.u_engine.hold`` stuck at 0 as the select of
the held read address in ``pass_engine``. In a held cycle the address
registers keep their value, so both arms of that select carry the same
address except in the first held cycle, where the mutant reads the next word
one cycle early. No run showed a difference at the ports. It is not proved
equivalent, and a run that holds the egress while partition 7 is between two
bank reads is the test to add.

The gate-level runs first failed at time 0, because RTL assertions fired on the
random start state before the reset tree had reached them; they pass since the
checks are armed only after four reset cycles in a row.
