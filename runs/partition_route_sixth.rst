..
   ============================================================================
   partition_route_sixth.rst  Sixth routed partition, sign-off pass
   ============================================================================

=============================================
Partition, sixth route and sign-off pass
=============================================

1 Run
=====

The only change from the fifth route places each bank gate's buffer beside
its ``ICGx8DC`` gate instead of on it. ``make part-final part-abstract`` ran
with 8 threads from 16:26 to 16:52 on the flow of the commit that made that
change, from the tree stage. The sign-off command ran in full into
``build/signoff/part6``, and again with ``--record`` into
``build/signoff/dm_partition``.

.. image:: img/partition_final.png
   :width: 600

2 Cause and fix
===============

The DRC deck reported two ``V1.S.2`` markers on the fourth and fifth routes:

::

   fail rule/V1.S.2: 2 of 'Min. corner-to-corner spacing between two V1
   instances-both with a 5 nm M2 end-cap : 23nm' at (118.04, 44.45) in
   dm_partition, (131.11, 44.45) in dm_partition; stock blocks have none

Both points lie on the pins of ``u_gate1`` and ``u_gate3`` of the second
engine's matcher table, where the legaliser had put the gate's buffer in
the row above, flush with the gate's left edge. The buffer now goes one
cell width to the right of the gate before legalisation, and the deck found
no marker.

3 Result
========

The figures are given in the following table, from the sign-off command
unless marked otherwise.

==============================  ==================  ==================  ==================
Figure                          Third route         Fifth route         Sixth route
==============================  ==================  ==================  ==================
Verdict                         PASS                FAIL (drc)          PASS (28 checks)
Setup WNS, SS                   +37.6 ps            +113.3 ps           +116.4 ps
Hold WNS, FF, both modes        +1.6 ps             +3.4 ps             +6.2 ps
Hold WNS, SS                    ..                  +13.0 ps            +13.1 ps
DRC markers judged              0                   2                   0
Placed cells, cell area         17,937, 2,358 um2   16,208, 2,226 um2   16,213, 2,227 um2
Hold buffers, own count         2,318               470                 475
Clock insertion, SS             223.0 ps            232.9 ps            234.1 ps
Power, IR drop                  8.14 mW, 0.76%      12.88 mW, 0.66%     12.88 mW, 0.65%
Clock power                     2.64 mW             2.60 mW             2.60 mW
Utilization, own check          59.1%               56.0%               56.0%
==============================  ==================  ==================  ==================

The hold buffers by class are 76 port inputs, 112 scan inputs, 63 SRAM
inputs, 33 outputs and 191 others. FF hold is above the 5 ps that the
review asks the partition to keep for flat timing. The power includes the
4.8 mW added for the specification's macro read current.

4 Open
======

Utilization stands exactly at its limit (2,323 um2 of cells on 4,149 um2 of
rows, 55.99%), so any growth of the partition will fail it. The clock slew
check ran on the fifth route (45.6 ps at SS, 45.5 ps at FF in both modes);
on this route it runs in ``make checks``.
