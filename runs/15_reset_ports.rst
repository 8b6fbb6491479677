Reset assertion at the top's ports
==================================

``rst_n`` may fall at any time. The synchronizer clears its two flops at once, so its output can
fall a few picoseconds before a rising edge. That output went as plain data into the reset terms
(``!sync_rst_n || !rst_n``) of the flops behind ``in_ready`` (ingress station), ``out_valid`` and
``out_first`` (egress station) and ``err_sync`` (packet decoder). With ``rst_n`` falling 20 ps
before edge k, the D inputs of those four flops changed inside their setup window at edge k, and
a neighbour sampling the ports at edge k + 1 could see an unresolved value. The reset tree's own
leaves were clean, because they sit behind the trunk register.

The fix
-------

The reset tree gives the trunk register's output to the three units as their port reset, so the
trunk register is the only register that samples the synchronizer. The four outputs now fall at
the second rising edge after ``rst_n`` falls, one edge before the units behind the ports are
reset, within the 8 edges that *Scupper-VPC Interface* allows. The stations keep the port name
``sync_rst_n`` for that reset. Leaving reset is unchanged, because the units' own reset
rises later. The reset crossing of the sign-off configuration now lists three stages
(synchronizer and trunk register) with a reason that says so, and the constraints' comment at
``rst_n`` says that the pin reaches only the synchronizer's clear pins, where its budget is timed
as recovery and removal.

Tests
-----

A zero-delay simulation cannot show the window at edge k, so no testbench run failed before the
fix. The top-level testbench now checks the four outputs low from the second edge of a reset, and
both RTL versions were run with it:

=====================================  =====================================================
run                                    result
=====================================  =====================================================
bench on the RTL before the fix        15 of 15 runs passed
bench on the fixed RTL                 15 of 15 runs passed, ``make xprop`` and
                                       ``make egress`` (12 runs) passed
``crossings``, working layouts of the  passed, 4 of 4 items, in both variants
fixed RTL at ``THREADS=8``
=====================================  =====================================================

Layouts
-------

The fix was taken into new layouts rather than by the functional ECO stage, since a full run of
both variants at 8 threads takes about ten minutes to GDS. The partitions do not contain the
changed RTL, and their rebuilt layouts, netlists and views equal the record run's of commit
c821aea byte for byte (``eco/base.md5``). The tops changed. Sign-off ``slack`` on the working
layouts of both variants, against the record run of commit c821aea:

=========================  ==================  ==================  ==================  ==================
figure                     block, c821aea      block, fixed        derivative,         derivative,
                                                                   c821aea             fixed
=========================  ==================  ==================  ==================  ==================
setup at SS (ps)           +30.0               +22.4               +30.7               +19.3
hold at FF (ps)            +4.4                +2.3                +2.6                +2.3
timed endpoints            47,694              47,694              47,694              47,694
=========================  ==================  ==================  ==================  ==================

``eco/base.md5`` was renewed from these layouts.
