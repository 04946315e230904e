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

3 Fixes
=======

Buffers in front of the gate's ``CLK`` pin were tried first. They brought
the AXI registers to the hub at SS (-6.9 ps), but the flow session reads
both corners at once, and the AXI clock, a generated clock, then takes the
slow corner's latency up to the gate at FF as well. FF read +260 ps, and
hold repair chased misses that a one-corner session does not have::

   [INFO FLW-0982] after 20 buffers AXI registers: slow -6.9 ps, fast +260.4 ps
   [INFO RSZ-0046] Found 1064 endpoints with hold violations.

Moving the gate to the trunk ahead of the root delay made both corners
agree, but the gate then saw its clock about 900 ps before the registers
that ``axi_clk_en``'s 500 ps budget counts from, and the clock-gating check
failed by 470 ps. The balance step now moves the gate to the earliest
point of the root delay chain that is no less than 580 ps before the hub
mean and delays the AXI registers behind the gate output. The following
table gives the three tries.

==========================  ============  ============  =================
Gate clock                  AXI at SS     AXI at FF     Gate ``ENA``
                            (flow, ps)    (flow, ps)    setup (ps)
==========================  ============  ============  =================
Delayed in front of CLK     -6.9          +260.4        not reached
On the trunk                -6.6          +7.4          -470.0
In the root delay chain     -2.4          +76.2         -194.6
==========================  ============  ============  =================

The last try was kept so that routing could start. Its gate check fails by
195 ps after repair, and hold repair at FF still met the phantom part of
the AXI latency (3,619 hold buffers).
