..
   ============================================================================
   top_route_first.rst  First top run through the tree and global route
   ============================================================================

=================================
Top, first tree and global route
=================================

1 Run
=====

.. image:: img/top_5_1_grt.png
   :width: 500

The top was synthesized, placed and given its tree on the views of the
routed partition (the routed database of 03:51), with the scan chains
stitched, the balance step after the tree and repair with the SDC read
again (``make -f flow/Makefile.flow top-final FLOW_THREADS=6``, scripts of
commit 6a32bf8). Global routing and its repair ended, and detailed routing
was still running when this record was written, so there is no final
database, GDS, SPEF or sign-off run of the top yet. The picture shows the
database after global route (partitions blue, keep-out red, flops amber,
clock buffers purple, other cells green).

2 Result
========

Global routing left no overflow on any layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M5             1459013         95220            6.53%             0 /  0 /  0
   M7              933355          5385            0.58%             0 /  0 /  0
   Total          8410891        541893            6.44%             0 /  0 /  0

The stage report (``flow/top/stage_report.tcl``, global-route parasitics,
both corners in one session) and the clock report (``flow/top/clock_report.tcl``,
one corner a session) give the figures of the following table. The clock
report reads the partition's views of its second routing (05:04), whose
latency midpoint differs from the one the tree was balanced to by 1.4 ps at
SS and 0.3 ps at FF.

=======================================  ==============  ==============
Figure                                   After the tree  Global route
=======================================  ==============  ==============
Setup WNS at SS                          -207.5 ps       -161.5 ps
Setup TNS at SS                          -207.5 ps       -161.5 ps
Hold WNS at FF                           -96.8 ps        -80.1 ps
Hold TNS at FF                           -24,470 ps      -824 ps
Standard cells (no fill, decap, taps)    15,254          15,616
Cell area                                2,014 um2       2,041 um2
SLVT share                               6.6%            6.5%
Hub register latency at SS               938 to 1,067    891 to 965 ps
Worst partition offset at SS, FF         87, 79 ps       61, 43 ps
=======================================  ==============  ==============

The single failing setup endpoint is the clock-gating check of the AXI
clock gate::

   -161.5 ps  axi_clk_en -> u_axi_clock_gate.u_icg/ENA

3 Diagnosis
===========

The tree builder clocks the partitions from a three-level macro net with
380 um of average sink wire, which puts their clk pins about 700 ps into
the tree. Balancing them took 22 buffers (about 520 ps) ahead of the
register tree, so the mean register latency is about 920 ps at SS. The
``axi_clk_en`` budget counts from that mean, while the gate had to stay
well ahead of it (Section 3 of the record of the AXI skew run), and the
check fails. The same long latency makes the phantom AXI latency of the
two-corner flow session large, so hold repair still adds buffers that a
one-corner session does not need.

The partition offsets moved from within 10 ps in the flow's balance step to
16 to 61 ps early at SS once measured one corner a session with the stock
clock wire model, and again with global routes. The balance step reads
the clock wires with the M5 figures, the reports with the platform's.

The fix that follows from this is to take the partitions off the macro
net before the tree is built and to hang each clk pin on the register tree
near its partition, with delay only where it is early. The root delay then
goes away, the register latency drops to about 450 ps, and the AXI gate
can sit where both its budget and the two-corner session agree. This was
not run.

4 Checks on the global-route databases
======================================

Two of the own checks were run on the databases after global route of both
levels (``make scan-shift slvt-share CHECKS_STAGE=5_1_grt``). These are not
sign-off figures.

===========  =================================================  ======
Check        Figure                                             Result
===========  =================================================  ======
SLVT share   7.33% whole, 7.42% partition, 6.47% top            PASS
Scan shift   0 of 16 chains traced                              FAIL
===========  =================================================  ======

The trace stops at the first flop whose output also drives a port, which
it takes for a fork::

   FAIL: chain 1 forks: net _01071_ after 58 flops (last u_north_port.pl_out_data[28]$_DFFE_PP_) reaches pl_out_data[28], ...
   FAIL: chain 0 enters u_part_w1 at scan_in[0] and forks: net _01675_ after 1 flops (last u_port.stat_error[0]$_SDFF_PP0_) ...

Port registers sit in the chains of both levels, so every chain stops there.
Either the trace must follow only the next scan input, or the stitching
must leave port registers out or end a chain on them. Neither was changed.

5 Not run
=========

Detailed routing had not finished, so the router's DRC count, the final
timing with extracted parasitics, the drop analysis, the GDS, ``signoff
run`` on the top and ``make checks`` were not run on this database.
