Power estimate before routing, against sign-off
===============================================

Release 1.3 recovers power at both levels, so each change needs a power figure long before its
sign-off run. ``make part-power`` and ``make top-power`` estimate a layout stage at the typical
corner from the RTL workload's register activity (README, Power estimates). This run measures
how far the estimate lies from sign-off's ``power`` check on the same layouts.

What was run
------------

On commit 288471c with the power scripts added, ``make part-final THREADS=4`` (48 s) and then
``make part-abstract part-views top-final THREADS=4`` (171 s) built both levels from an empty
build folder. The partition's DEF is byte-identical to release 1.2's. The top is a fresh build of
the current sources, not the ECO's layout. On those layouts:

* ``make part-power`` and ``make top-power`` at ``4_1_cts``, at ``6_final`` with the extracted
  wires, and at ``6_final`` with ``POWER_WIRES=placement``. A partition estimate took 6 s
  including the bench run, a top estimate 17 s at ``4_1_cts`` and 28 to 33 s at ``6_final``.
* ``signoff run signoff/scupper_part.toml --only power`` (131 s) and ``signoff run
  signoff/scupper.toml --only power`` (301 s), both PASS.

Results
-------

Figures in mW. The fixed SRAM figures (5.0 mW in the partition, 4.5 mW at the top) are in power
and macro on both sides.

====================  ========  ============  ============  ========
partition             sign-off  ``6_final``   ``6_final``   ``4_1_cts``
                                extracted     placement     placement
====================  ========  ============  ============  ========
power                 23.696    25.154        25.227        25.247
internal              15.259    16.085        16.085        16.105
switching             2.991     3.624         3.696         3.690
leakage               0.446     0.445         0.445         0.452
clock                 1.992     2.044         2.084         2.085
sequential            5.649     5.716         5.714         5.728
combinational         1.952     3.392         3.428         3.433
macro                 14.103    14.001        14.002        14.002
====================  ========  ============  ============  ========

====================  ========  ============  ============  ========
top                   sign-off  ``6_final``   ``6_final``   ``4_1_cts``
                                extracted     placement     placement
====================  ========  ============  ============  ========
power                 31.999    37.942        37.311        36.705
internal              18.356    21.003        21.015        20.608
switching             8.606     11.901        11.258        11.096
leakage               0.537     0.538         0.538         0.501
clock                 3.222     3.302         3.324         3.325
sequential            6.630     6.832         6.799         6.808
combinational         8.569     14.125        13.498        12.883
macro                 13.578    13.684        13.690        13.689
====================  ========  ============  ============  ========

At ``6_final`` with extracted wires the estimate is 6.2% above sign-off in the partition and
18.6% above at the top. Clock, sequential and macro power come within 3.1% at both levels.
``flow/power_groups.py`` on sign-off's ``power/instances.tsv`` with the final netlist gives
sign-off's own clock, sequential, combinational and macro figures to the last digit, so the two
sides are compared kind by kind below.

==================  ==================  ==================
data path logic     partition           top
==================  ==================  ==================
sign-off            1.348 mW            3.397 mW
estimate            2.744 mW            8.558 mW
ratio               2.04                2.52
==================  ==================  ==================

Cause
-----

The register outputs agree with the gate-level run of sign-off. Over the 6,851 annotated pins of
the partition the median ratio of the estimate's toggle rate to sign-off's is 0.996. The excess
lies in the logic that the timer derives from them, and most of it in arithmetic cells. Summed by
cell type at ``6_final``::

   cell    count   estimate  sign-off  (mW, top)
   FA       1276      2.167     0.321
   XOR2      223      0.373     0.037
   XNOR2     123      0.210     0.022
   MAJ       106      0.150     0.016

The timer propagates the toggles of each input as if the inputs were independent. A zero-delay
run lets changes that arrive in the same edge cancel, and in carry chains most of them do. The
hub's update engine and the partition's fill meter and lanes are made of such chains, so the
logic of ``u_hub`` comes out 3.4 times sign-off's and that of ``u_meter`` 3.4 times. Sign-off
leaves glitches out, so neither figure is the silicon's.

Smaller differences:

* The flow's extraction gives 29.24 pF of net capacitance in the partition and sign-off's
  26.51 pF, 10% more, which raises the clock tree's switching power by about 4%.
* The SRAM models drive X for a cycle after an idle cycle. The RTL run counts no toggle there,
  while sign-off's two-state run does, so the SRAM outputs switch 0.12 mW in sign-off's
  partition and 0.005 mW in the estimate.
* At the top the estimate puts 0.19 mW of switching on the partitions' output pins, where
  sign-off puts none.
* The top's figure on both sides leaves out the eight partitions' own power, because their
  timing views carry none and these ``--only power`` runs had no partition sign-off run beside
  them. A whole sign-off run of the top adds each partition at its own run's ``power_mw``
  (``levels``), as release 1.3's run record shows.

What follows
------------

The estimate is used for differences between two layouts of one level, where the bias of the
arithmetic logic is nearly the same on both sides, and sign-off gives the figures that are
recorded. Wires estimated from placement move the result by under 2%, so a change can be judged
at ``4_1_cts``. A change in the arithmetic itself (operand isolation, a different adder) is
overstated by the estimate, and needs a sign-off ``power`` run to be judged.
