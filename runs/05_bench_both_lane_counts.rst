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
the held read address in ``pass_engine``. At 2 lanes it is equivalent. A bank
read is issued only on even slots, and the odd slot that follows has the same
tone, row and word, so in every held cycle with a read the frozen stage-A
address equals the last read address. A property check of ``pass_engine``
alone (SymbiYosys, unbounded, with the reset in cycle 0 and the sequencer's
rule that no start arrives while reads are still issued) proved the two
addresses equal in every held read. It was run in a scratch folder and is not
kept in the repository. The same check fails at 4 lanes, and there the
existing backpressure, mixed and stream runs kill the mutant. All twelve runs
at 2 lanes hold partition 7 in 26,559 bank reads, none with differing
addresses.

The gate-level runs first failed at time 0, because RTL assertions fired on the
random start state before the reset tree had reached them; they pass since the
checks are armed only after four reset cycles in a row.
