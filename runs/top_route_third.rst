..
   ============================================================================
   top_route_third.rst  Third routed top, balanced tree and gated chains
   ============================================================================

================================================
Top, third route with calibrated clock balance
================================================

1 Runs
======

Two builds followed the second route, both with 10 threads and from the
views of the third partition route, which now keep ``scan_en`` free.

The first (08:23 to 09:08, from the tree stage) aimed the partitions 20 ps
early in the balance step and buffered nets again after the tree with a
slew margin of 35%. The chains still ran from ``scan_in`` through the spine
segment into the partition and ended on a spine flop. Its sign-off run
passed 24 checks. Equivalence stopped on a configuration entry, and the
four-state reset check read every ``scan_out`` unknown after reset, because
the last flop of a chain has no reset.

The second (09:20 to 10:31, from placement, commit 509ec10) stitches each
chain from ``scan_in`` into the partition, as the RTL wires it, on through
the spine segment, and ends it on an AND gate with ``scan_en`` and a buffer
at ``scan_out``, as the partition does. The sign-off command ran in full with
``--record`` (``build/signoff/chubut_dm``), and ``make checks`` and the clock
report ran on the same databases.

.. image:: img/top_6_final.png
   :width: 500

The picture shows the partitions (blue), the keep-out (red), flops (amber),
clock buffers (magenta) and the other cells (green).

2 Clock balance
===============

The project's clock report read the extracted tree one corner a session::

   hub registers             533     500.8     518.9     586.3
   AXI registers             189     591.9     595.6     599.1
   u_part_e2        332.1     208.9     541.0      +22.1
   PASS: worst offset of a partition from the mean of the hub registers 22.1 ps, limit 30 ps
   PASS: worst offset of a partition from the mean of the hub registers 7.9 ps, limit 30 ps

The 20 ps target brought the worst offset from 45.6 ps to 22.1 ps at SS and
from 16.5 ps to 7.9 ps at FF. The AXI registers were not corrected and sit
77 ps after the hub registers at SS.

3 Result
========

The figures of both builds are given in the following table.

==========================================  ====================  ====================
Figure                                      First build           Second build
==========================================  ====================  ====================
Setup WNS, SS (sign-off)                    +72.7 ps              +5.0 ps
Hold WNS, func SS / func FF / shift SS      see section 4         +28.2 / +7.0 / -8.3 ps
Equivalence and RTL comparison              not run (entry)       pass
Four-state reset check on the netlists      724 samples fail      pass
Scan shift, 16 chains                       pass                  pass
Flat setup / hold, SS                       +66.3 / +7.0 ps       -123.5 / +26.2 ps
Flat hold, FF                               -0.1 ps               +1.6 ps
Worst partition offset, SS / FF             19.6 / 9.0 ps         22.1 / 7.9 ps
==========================================  ====================  ====================

4 Open misses
=============

Three sign-off items stay open in the second build::

   fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_in[0], ...
   fail hold/shift/SS: -0.008281 ns (at least 0), s_axi_wdata[2] to u_axi_regs.table_address[2]$_SDFFE_PN0P_/D
   fail slew/func/TT: 71.426 ps (at most 60), u_hub.seq_grant[1]$_SDFF_PN0_/CLK; 1 of 2073 pins over

The stitching removes the buffers between each ``scan_in`` port and its
partition before it checks that the port feeds the partition, and since the
chain now enters the partition directly, nothing buffers the port again.
The shift hold miss comes from the AXI registers' 77 ps lag, since in shift
every port counts from the core clock's mean. The slow clock pin belongs to
a hub flop placed 150 um from its leaf buffer, behind one wire repeater.

Flat setup at SS fails on the scan input of the first flop of a partition
chain, timed in ``func`` with the 625 ps budget of ``scan_in`` and the
partition's hold buffers behind its pin. The first build, whose chains
started on a spine flop, passed flat setup and missed flat hold at FF by
0.1 ps.

The fixes that follow are to keep the port buffers in the stitching, to aim
the AXI registers by the bias seen here, to repair clock wires after the
tree with a shorter limit, and to give ``scan_in`` a budget that holds for
the partition's chain in ``func`` or to end the chain's first segment on a
spine flop. None of them was run.
