..
   ============================================================================
   partition_route_second.rst  Second routed partition and its sign-off
   ============================================================================

======================================
Partition, second route and sign-off
======================================

1 Run
=====

The flow's constraints now leave ``test_mode`` free as well as ``scan_en``,
so that repair buffers both nets. The partition was rebuilt to GDS with 8
threads in a work area of its own, then moved to ``build/flow/partition``,
and the views were written from it (``make part-abstract``). Synthesis,
floorplan and placement came from a run with a hold margin of 15 ps, which
changes nothing before the tree; the tree and everything after it were built
with the shared margin of 10 ps. The stage stamps were written afresh after
the move. The sign-off command then ran in full with ``--record``.

A first attempt repaired hold with a margin of 15 ps. It needed 3,287 hold
buffers at the tree against 2,043, its setup slack fell to +10.8 ps after
the tree and to -9.6 ps at global routing, and it was stopped there.

.. image:: img/partition_final.png
   :width: 600

2 Result
========

The figures of both routed runs are given in the following table, from the
sign-off command unless marked as the flow's.

==============================  ==================  ==================
Figure                          First route         Second route
==============================  ==================  ==================
Setup WNS, SS (flow, final)     +50.6 ps            +17.3 ps
Setup WNS, SS                   +47.9 ps            see the report
Hold WNS, FF                    -6.7 ps             met
Global-route overflow           0                   0
Router violations               0                   0
Wire length, vias               148,147 um,         147,042 um,
                                183,005             184,417
Slew misses at SS (sign-off)    14 pins, 392 ps     9 pins, 341 ps
Clock slew, own check at SS     87.6 ps             111.3 ps
Utilization, own check          59.8%               60.3%
SLVT share                      7.54%               7.42%
==============================  ==================  ==================

Slack now passes in both modes at every corner:

::

   PASS  slack        36 of 36 items passed
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 9 pins over; worst place2412/A 0.341 ns (at most 0.32)

3 Open misses
=============

The remaining slew misses are the nine loads of one functional net, driven
by an ``AO21x1`` (``_16281_``), whose routed wire is longer than the
placement estimate that repair used. Sizing up its driver needs an ECO on
the routed database, which was not run.

The project's clock slew check holds every pin of the tree to 60 ps at SS
and FF and fails. The worst pins are the clock inputs of the two bank gates
of ``g_engine[1].u_dematcher`` that stand 43 um and 45 um from the nearest
leaf buffer (111.3 ps), and the inputs of leaf buffers on long level-four
nets (about 103 ps). The tree was built with no clock slew limit. A run with
``set_max_transition -clock_path`` in the flow's constraints, bank gates fed
from a buffer placed beside them, and the ``ICGx4`` output (83 ps at SS into
a bank clock pin) checked against the same limit is the next step.

The utilization on the final database is 60.3% against 54% with a tolerance
of 2 points. The hold buffers that the port budgets and the banks' 50 ps hold
time require take most of the growth from 54.0% at placement.

4 Unchecked
===========

Every path through a bank rests on its typical-only view. The clock report
of ``flow/common/clock_report.tcl`` was run on the first routed database only
(mean 215.1 ps at SS and 142.6 ps at FF, 40 ps of skew at the flops, banks
22.4 ps and 6.3 ps after the flop mean). On this database the sign-off
command's own clock figures stand.
