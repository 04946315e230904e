..
   ============================================================================
   partition_place_first.rst  First placement of dm_partition
   ============================================================================

====================================
Partition, first placement
====================================

1 Run
=====

The partition was synthesized at full size (two engine pairs, 16 banks) and
placed with the project's floorplan, bank placement, pin placement, power
grid and scan-flop swap (``make -f flow/Makefile.flow part-place``, 8
threads, scripts of commit 52d9c12, RTL of commit d726ba4). Clocks are ideal
and wires estimated.

.. image:: img/partition_place.png
   :width: 600

2 Result
========

The trial synthesis gave 15,600 standard cells against the plan's estimate of
22,000, so the die was sized to 193.86 x 92.34 um, at which the placed cells
fill 54.0% of the rows left by the banks and their halos. The placement
report gives the following figures.

==========================  ==================
Item                        Value
==========================  ==================
Cells (taps aside)          15,715
Flops, clock gates          2,382, 16
SLVT share                  8.5%
Setup at SS                 WNS +208.3 ps, TNS 0
Hold at FF                  WNS -16.5 ps, TNS -3,994 ps
==========================  ==================

The worst setup paths are the output registers to the pins (3 cells, about
127 ps), and the worst internal path, from a matcher threshold register to a
bank's ``ce_in``, has 234 ps of slack. No RTL change is needed for timing at
this stage. The hold misses come from the -50 ps minimum output delay of the
partition budget and are left to the repair after the clock tree.

::

   setup slow  WNS    208.3 ps  TNS        0.0 ps
   hold  fast  WNS    -16.5 ps  TNS    -3993.5 ps

3 Findings
==========

The CI constraint check found buffers added during placement with no supply
connection. ``flow/common/connect_supplies.tcl`` now runs after every
placement stage. The early sign-off run found that an early derate on the
SRAM's check times made hold optimistic, and that derate was removed. Nothing
after placement was run.
