..
   ============================================================================
   clean_run_second.rst  Release run with the transition limit at the top
   ============================================================================

=========================================
Release run, transition limit at the top
=========================================

1 Run
=====

``make signoff`` ran in a fresh clone of a832981 with an empty build folder,
from 22:17 to 00:46, with 8 threads for the partition and 10 for the top.
a832981 sets the kit's 320 ps transition limit on the whole top design
(clean_run_first, Section 3). The partition came out identical to
partition_route_sixth, and the top was built again from synthesis.

The partition's sign-off gave SIGNOFF PASS. The top's gave 28 passes and
failed only its ``record`` check, because the limit moved two recorded
figures beyond their bounds (cell area 2,099.1 against 2,025.3 um2 and setup
slack +32.6 against +104.8 ps). The run was stopped during the own checks,
after reset, SLVT and clock slew had passed. The sign-off record was renewed
with ``--record`` on these databases (b694df9), and in the same checkout,
advanced first to b694df9 and then to 128f628, the sign-off command ran
again on both levels and the own checks ran in full. The commits after
a832981 change documents, run records, the sign-off record and the first
line of the flat timing check's limits report, and no flow file.

An attempt to run ``make signoff`` at b694df9 in a second clone, sharing
this build folder, was stopped within two minutes, because the partition's
stage stamps hold the files' paths and it started the partition again from
synthesis. It had rewritten the partition's synthesis and floorplan results
with the same checksums as those of clean_run_first, and their dates and
the placement stamp were set back, so that the build folder is as the run
left it. The sign-off command and the own checks above ran after that.

No single ``make signoff`` has run from a clean checkout of 128f628 itself.
The first clean run (clean_run_first) rebuilt its databases with the same
checksums as the runs in stages, so the flow repeats at a fixed thread
count.

.. image:: img/top_6_final.png
   :width: 500

2 Result
========

The figures are given in the following table, from the sign-off command
unless marked as an own check.

==================================  ==================  ==================
Figure                              clean_run_first     clean_run_second
==================================  ==================  ==================
Partition verdict                   PASS, 28 checks     PASS, 28 checks
Top verdict                         PASS, 29 checks     PASS, 29 checks
Setup WNS, SS                       +104.8 ps           +32.6 ps
Hold WNS, FF, ``func`` / ``shift``  +3.9 / +3.9 ps      +7.3 / +7.3 ps
Hold WNS, SS                        +29.5 ps            +29.7 ps
Worst transition, SS                959 ps (flat, own)  281.7 ps
Clock pin slew, TT                  38.0 ps             31.0 ps
Placed cells, cell area             15,172, 2,025 um2   16,160, 2,099 um2
Power, IR drop                      108.0 mW, 1.75%     108.0 mW, 1.75%
Flat setup, SS (own)                +64.0 ps            +25.0 ps
Flat hold, FF (own)                 +3.9 ps             +6.2 ps
Flat transitions over 320 ps (own)  869 (not checked)   0
Clock slew, SS / FF (own)           51.6 / 49.6 ps      53.4 / 50.5 ps
Clock balance, SS / FF (own)        12.3 / 22.3 ps      10.6 / 24.1 ps
==================================  ==================  ==================

Every other own check passed: 0 failures in the four-state reset check on
both netlists, an SLVT share of 5.77% (partition 5.59%, top 7.17%), 16 of
16 chains shifting (longest 1,321 flops), 0 budget differences, the
partition floorplan's 7 checks and 32 transit paths within 5 cycles.

3 Cause of the lost setup
=========================

The worst flat setup path is now ``axi_clk_en`` into the enable of the AXI
clock gate (+25.0 ps), and the sign-off's worst is the same port path at
+32.6 ps. The repair added 988 placed cells, where the pins over the limit
had lain behind the wires into the partition pins, the worst on the
``idx_data`` bus (clean_run_first, Section 3). The mean clock arrival at the
hub registers, which the port budgets count from, moved from 592.4 to
578.8 ps at SS. How much of the 72 ps each of these accounts for was not
traced here, and the budgets were not changed. The split was traced
later, on the release databases (release_run, Section 4).

4 Not checked
=============

The release run's own checks ran at 128f628 in the checkout of the run, not
inside ``make signoff``. The top's hold buffers were not counted by class.
