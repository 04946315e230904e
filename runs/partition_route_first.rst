..
   ============================================================================
   partition_route_first.rst  First routed partition and its sign-off
   ============================================================================

======================================
Partition, first route and sign-off
======================================

1 Run
=====

The partition was built from synthesis to GDS with 8 threads
(``make part-final part-abstract``, scripts of commit 168b473), with both scan
chains stitched, the bank clock gates on the register tree and hold repaired
with the shared margin of 10 ps. The sign-off command then ran in full on the
result (``signoff run signoff/dm_partition.toml --out
build/signoff/dm_partition_full``, 4 min 48 s).

2 Result
========

Global routing had no overflow, and detailed routing ended with no
violation after four optimization passes (11 min 19 s). The sign-off figures
are given in the following table.

==============================  ====================================
Figure                          Value
==============================  ====================================
Setup WNS, SS, ``func``         +47.9 ps
Hold WNS, FF, ``func``          -6.7 ps (one endpoint)
Clock arrival at SS, TT, FF     215.1 ps, 168.6 ps, 142.6 ps
Clock skew, clock slew          40.1 ps, 23.4 ps
Placed cells, cell area         18,142, 2,385 um2
Wire length, vias               148,147 um, 183,005
Router violations, DRC          0, 0 (9,060 stock markers not judged)
Power, IR drop                  8.07 mW, 0.78%
==============================  ====================================

The command failed four checks:

::

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 14 pins over; worst g_engine[1].u_dematcher.u_table.u_gate2.u_icg/SE 0.3915 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.006718 ns (at least 0), g_engine[1].u_didx_queue.entries[3][1]$_DFFE_PP_/QN
              to g_engine[1].u_dematcher.sum[4]$_SDFFCE_PP1P_/SI; 1 of 5948 endpoints miss
   FAIL  gatesim      0 of 20 items passed
   FAIL  record       runs/signoff.csv has no row for dm_partition

3 Cause and fix
===============

The flow's SDC held ``test_mode`` at 0, so repair left its net unbuffered, and
one cell drove the test enables of all 16 bank clock gates with up to 392 ps
of slew at SS. The flow's constraints now leave ``test_mode`` free, as they
already left ``scan_en``, and sign-off still holds both in each mode.

The hold miss is a chain link between neighbouring flops. It had the full
10 ps of margin after the repair at global routing, and lost 15.7 ps in
detailed routing, where the leaf net of the capturing flop took a 24.8 ps
detour at FF. No other endpoint came within 5 ps of a hold miss.

The gate-level simulations stop 1 ns or 4 ns into every run, on the synthesized
netlist as well as the final one, at the assertion ``answer_after_grant`` of
``dm_index_gatherer`` in the top's RTL. The partition's registers start from
a random state there, so ``didx_valid`` can be high before any grant. The
layout does not cause this, and the assertion is not part of the partition.

4 Unchecked
===========

The bank's timing view is typical only, so every path through a bank is an
estimate. The ``record`` check needs a row of this design in the runs'
sign-off table, which did not exist yet.
