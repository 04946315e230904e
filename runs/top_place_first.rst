..
   ============================================================================
   top_place_first.rst  First placement of chubut_dm
   ============================================================================

================================
Top, first placement
================================

1 Run
=====

The top was synthesized with the partition as a hardened block (views
written from the placed partition, one corner to a session) and placed with
the project's partition placement, keep-out, pin placement and M1 to M9
power grid (``make -f flow/Makefile.flow top-place``, 8 threads, commit
755a195). Clocks are ideal and wires estimated.

.. image:: img/top_place.png
   :width: 500

2 Result
========

The die is 449.82 x 444.42 um, with a 40.5 um spine, 9.18 um channels and a
35.1 um gap at the keep-out, so the west partitions of rows 3 and 4 sit
25.92 um lower than their east mirrors. The placement report gives the
following figures.

==========================  ==================
Item                        Value
==========================  ==================
Spine cells (taps aside)    11,197
Flops, clock gates          2,073, 1
SLVT share                  8.7%
Setup at SS                 WNS +132.9 ps, TNS 0
Hold at FF                  WNS +13.5 ps
==========================  ==================

The worst setup paths run from ``amp_out_ready`` and ``amp_in_valid`` into
the south port registers, where the 560 ps outside budget takes most of the
period.

::

   setup slow  WNS    132.9 ps  TNS        0.0 ps
   hold  fast  WNS     13.5 ps  TNS        0.0 ps

3 Findings
==========

Global placement stayed at an overflow of about 0.39 for thousands of
iterations, and the routability estimate put the spine's congestion at 1.02,
so routing may show trouble in the spine. The north-end units drift toward
the hub, because nothing holds them at the north end. The constraint check
found 231 untimed AXI endpoints in shift mode, since OpenSTA passes no clock
through a gate held open. The shift SDC now has a generated clock on the
gate output. Nothing after placement was run.
