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
commit 6a32bf8). The run reached 6_final.odb, 6_final.gds and 6_final.spef in 48 minutes. The picture shows the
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

Detailed routing ended after this record was first written (section 6).
``make checks`` was run only in part, and the sign-off run was still going
when the figures below were taken.

6 Routed top
============

Detailed routing ended with no violation::

   [INFO DRT-0199]   Number of violations = 0.

The routed top was read by the clock report with its SPEF, by ``signoff
run signoff/chubut_dm.toml --out build/signoff/chubut_dm_full --only
project,function,logic,layout,timing,lvs`` (the figures of its first
checks; the bench, coverage, mutants and lvs had not ended) and by ``make
flat-timing`` at SS. The partition views and SPEF were those of the
partition's second routing. The figures are given in the following table.

==========================================  ==========================  ======
Figure                                      Value                       Result
==========================================  ==========================  ======
Router violations                           0                           PASS
Setup WNS at SS, sign-off                   -78.3 ps, one endpoint      FAIL
                                            (``u_axi_clock_gate.u_icg/ENA``)
Hold WNS, sign-off, func SS and FF          -14.9 ps, -11.3 ps          FAIL
Hold WNS, sign-off, shift SS                -28.2 ps                    FAIL
Partition offset from hub mean, SS and FF   -45.6 ps, -28.0 ps          FAIL
Slew over the limit (0.32 ns) at SS         27 pins, worst 0.356 ns     FAIL
Loaded nets without parasitics              57 of 16,477                FAIL
Flat setup and hold WNS at SS               -29.5 ps, -61.4 ps          FAIL
Flow drop analysis, VDD and VSS             2.13%, 2.18%                estimate
==========================================  ==========================  ======

The 57 nets without parasitics are the clock delay nets of the balance
step. ``insert_buffer`` numbered each buffer and its net from one counter,
so both carry one name, and a SPEF node of such a net reads as a pin of the
instance. The same clash stops Yosys on the final netlist::

   ERROR: Cannot add cell `\axi_clock_delay4844' because a signal with the same name was already created

so equiv, rtl, structure, crossings, power and ir could not run. The
balance step now names buffers and nets apart. The database was not built
again with it.
