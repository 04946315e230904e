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
Setup WNS, SS                   +47.9 ps            +18.0 ps
Hold WNS, FF                    -6.7 ps             +6.6 ps
Global-route overflow           0                   0
Router violations               0                   0
Wire length, vias               148,147 um,         147,042 um,
                                183,005             184,417
Slew misses at SS (sign-off)    14 pins, 392 ps     9 pins, 341 ps
Clock slew, own check at SS     87.6 ps             111.3 ps
Utilization, own check          59.8%               60.3%
Placed cells, cell area         18,142, 2,385 um2   18,431, 2,406 um2
Power, IR drop                  8.07 mW, 0.78%      8.10 mW, 0.95%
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

4 Clock tree
============

``make part-clock-report`` measured the routed tree at each corner in a
session of its own, with the SPEF of the views. Latencies are the midpoint of
early and late arrival of the rising edge. The top balances its hub
registers to the flop mean.

::

   sinks         count    min_ps   mean_ps    max_ps spread_ps
   flop           2382     190.2     215.3     238.9      48.7    (SS)
   sram             16     220.8     239.1     256.0      35.2    (SS)
   flop           2382     119.7     143.2     166.5      46.8    (FF)
   sram             16     134.2     150.8     167.9      33.7    (FF)

The sign-off command gives the same mean arrival (215.3 ps at SS, 169.0 ps
at TT, 143.2 ps at FF), 48.7 ps of clock skew and 23.6 ps of port skew.

5 Unchecked
===========

Every path through a bank rests on its typical-only view. The gate-level
simulations fail on the top's assertion as in the first route, so the final
netlist was not simulated to its end. The IR drop of 0.95% is close to the
partition's share of 1%.
