..
   ============================================================================
   top_cts_placed_views.rst  Top clock tree on the placed partition's views
   ============================================================================

======================================
Top, clock tree on placed-partition views
======================================

1 Run
=====

The first top clock tree was built with the partition views written from
the placed partition, before its own tree existed (``make -f
flow/Makefile.flow top-cts FLOW_THREADS=6`` with ``PART_VIEWS`` on those
views). Clock wires were estimated with the M5 figures, and the SDC was read
again after the tree before timing repair.

2 Result
========

In those views the partition's ``clk`` pin carries the whole unbuffered
clock net, 1,135 fF, and its latency from the pin is 137 ps at SS. The tree
builder put the eight partitions and the AXI clock gate on one macro net of
nine sinks with 385 um of average sink wire, so the partition pins and the
AXI registers were clocked nanoseconds late. The clock report
(``make top-clock-report``) gave the following figures at SS.

=====================  ============  ============
Sinks                  Mean (ps)     Spread (ps)
=====================  ============  ============
Hub registers, 533     450           402 to 515
AXI registers, 189     2,373         2,365 to 2,378
Partition clk pins     1,859 to 7,570
=====================  ============  ============

Repair after the tree then chased these arrivals::

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 3184 hold buffers.

3 Decision
==========

The run was dropped. The routed partition's views give the ``clk`` pin
13.4 fF and a latency of 168 to 228 ps at SS and 160 ps at most at FF, so
the top was built again from synthesis on those views. A balance step
(``flow/top/clock_balance.tcl``) was added after the tree, which delays the
register tree's root where the partitions come late and each partition's
``clk`` pin where it comes early, against the mean of the hub registers.
