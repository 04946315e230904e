..
   ============================================================================
   partition_route_third.rst  Third routed partition, first sign-off pass
   ============================================================================

=============================================
Partition, third route and sign-off pass
=============================================

1 Run
=====

Two changes came in at f83a9e8. The assertions of both levels now arm only
after three consecutive reset edges, and the testbench judges outputs only
once both resets have met an edge of their own clock. Repair keeps a margin
of 20% on slew and 10% on capacitance. The assertion change restarts the
partition from synthesis, which took ``make part-final part-abstract`` with
8 threads from 06:13 to 06:37. The sign-off command then ran in full with
``--record`` (``build/signoff/dm_partition``).

.. image:: img/partition_final.png
   :width: 600

2 Cause of the earlier misses
=============================

Gate-level runs start from random register values. The reset register of a
unit could then read 0 for one edge and 1 on the next while the partition's
outputs were still random, so ``answer_after_grant`` in the index gatherer
fired 1 to 4 ns into the run:

::

   [4000] %Error: dm_index_gatherer.sv:185: Assertion failed in chubut_dm_tb.dut.u_index_gatherer.answer_after_grant

Arming on a single reset edge was tried first and still failed, because a
random start can give that edge. With three edges, which the shortest reset
gives and a random start before the bench's reset cannot, the assertions
passed, and the testbench itself then failed one start in four:

::

   MISMATCH at 2.375 ns, cycle 1: write response without a write

The testbench had started to judge once both reset ports were low, before
an ``axi_clk`` edge had reached the AXI registers. It now waits for one edge
of each clock in reset.

The nine slew misses of the second route were loads of one net whose routed
wire was longer than the estimate that repair used. The 20% margin covers
that difference.

3 Result
========

The figures are given in the following table, from the sign-off command
unless marked otherwise.

==============================  ==================  ==================
Figure                          Second route        Third route
==============================  ==================  ==================
Setup WNS, SS (flow, final)     +17.3 ps            +44.4 ps
Setup WNS, SS                   +18.0 ps            +37.6 ps
Hold WNS, FF                    +6.6 ps             +1.6 ps
Router violations               0                   0
Slew misses at SS               9 pins, 341 ps      none
Gate-level simulation           fails at power-up   20 of 20 pass
Synthesized cells               15,600              15,195
Placed cells, cell area         18,431, 2,406 um2   17,937, 2,358 um2
Power, IR drop                  8.10 mW, 0.95%      8.14 mW, 0.76%
Clock slew, own check at SS     111.3 ps            110.6 ps
Utilization, own check          60.3%               59.1%
==============================  ==================  ==================

The verdict is ``SIGNOFF PASS dm_partition: 27 passed``, with frozen,
antenna, rebuilt, levels, goals and faults not applicable.

4 Open
======

The hold slack of +1.6 ps at FF is below the 5 ps that flat timing can take
from a block, so flat timing may show hold misses inside the copies. The
project's clock slew check (60 ps at SS) and utilization check (59.1% on the
final database against 54% and 2 points) still fail, for the causes given
in the second route's record.
