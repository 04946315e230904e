..
   ============================================================================
   top_cts_axi_skew.rst  Top clock tree, first balance on the routed views
   ============================================================================

====================================
Top, clock tree and the AXI gate skew
====================================

1 Run
=====

The top was built again from synthesis on the routed partition's views and
its tree built with the balance step of ``flow/top/clock_balance.tcl``
(``make -f flow/Makefile.flow top-cts FLOW_THREADS=6``).

2 Failure
=========

The tree builder again put the eight partitions and the AXI clock gate on a
macro net of nine sinks, 380 um of average sink wire and three levels,
beside a register tree of 1,966 sinks and four or five levels. Against the
hub registers the partitions came late, so the balance step put 22 buffers
ahead of the register tree and then delayed the early partitions::

   [INFO FLW-0984] latest partition +522.5 ps against the hub registers
   [INFO FLW-0985] 22 buffers ahead of the register tree, latest partition -3.3 ps
   [INFO FLW-0982] before u_part_w2: slow -122.7 ps, fast -73.0 ps
   [INFO FLW-0982] after 5 buffers u_part_w2: slow -7.0 ps, fast -17.0 ps

The AXI clock gate stayed on the early macro net, so every AXI register was
clocked about 300 ps before the core registers it talks to. Hold repair
then stopped on the paths from the register file into the run control,
through the scan chains too::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 4692 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

3 Fix
=====

The balance step now also delays the AXI clock gate's ``CLK`` pin until the
mean of the AXI registers meets the mean of the hub registers at the slow
corner.
