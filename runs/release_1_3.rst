..
   ============================================================================
   release_1_3.rst  Release 1.3 build: AXI valids in reset, balance check
   ============================================================================

==================================
Release 1.3 from a clean clone
==================================

1 Run
=====

Release 1.3 builds both levels with two changes to the top. The AXI write
response and read data valids are also cleared by the AXI synchronizer's
output, so ``s_axi_bvalid`` and ``s_axi_rvalid`` are 0 for the whole of an
AXI reset (1c88b74; interface specification, Section 5.2). The clock balance
report and the ECO stage's final balance step fail on a partition more than
30 ps off the hub registers (8576e19). The partition's flow carries the hold
ECO stage and the split tree feeds of partition_hold_eco, Section 4.2, and the
top's ECO balance step reads the SPEF once for each corner.

Two builds were made, each in a fresh clone:

1. With an empty build folder, ``make part-final part-abstract`` at 8576e19
   from 11:11 to 11:50 UTC (8 threads), then ``make signoff`` in the same
   clone moved on to 8f4e271 from 11:51 to 14:34 UTC (10 threads for the
   top). The partition stages
   were up to date by their content stamps, since no partition input
   differs between the two commits. This build (7794015 and 8f4e271 carry
   the same flow) is not released; Section 2 gives the reason.
2. A fresh clone of 522f4f1, whose only flow change is the SDC line of
   Section 2, with the partition's build folder copied from build 1 (its
   stamps and results; no partition input differs). ``make signoff`` ran
   from 13:33 to 16:04 UTC, 10 threads for the top. Its partition stages
   were up to date, and the top was built from synthesis.

The ``lock`` check ran and passed in both clones. Results of build 2:

- Partition: SIGNOFF PASS (29 checks), ``--release`` SIGNOFF PASS
  (survivors 14, 25, 91 and 109; 93 set aside by the command's rule).
- Top: SIGNOFF FAIL on ``record`` alone in ``make signoff`` (29 other
  checks passed)::

     fail excepted_endpoints: 36, recorded as 28 (within 0.02)

  The two reset exceptions of the shift SDC each cover two more endpoints,
  ``s_axi_bvalid`` and ``s_axi_rvalid``, which the reset now reaches through
  the test-mode multiplexer (func: 6 and 6, shift: 12 and 12 endpoints, from
  the command's audit). That is the new path of 1c88b74, so the top's row of
  ``runs/signoff.csv`` was renewed by ``signoff run --record`` from this
  build (SIGNOFF PASS, 29 checks, ``record`` not applicable while
  recording; 1f9f464, which changes that file alone). The clone was then
  moved on to 1f9f464, where ``signoff run --release`` gave SIGNOFF PASS on
  the top (survivors 106 and 111), and ``make handoff`` ran (Section 5). The
  partition's ``--release`` ran at 522f4f1, while the top was built.
- Own checks: every one passed (Section 5), and the run exited with status
  2 for the top's record check alone.

2 Why build 1 was not released
===============================

While the flow leaves ``test_mode`` free, so that hold is repaired on the
scan chains, ``axi_rst_n`` reaches both valids through the synchronizer's
test-mode multiplexer, and the func SDC gave that path the reset bound
(1,250 ps) less the AXI output budget (1,250 ps), so 0 ps. The flow's
repair chased it at every stage::

   4_1_cts  repair_timing   0* ... -508.066 ps  3 endpoints  s_axi_bvalid
            final                  -407.680 ps  Unable to repair all setup violations
   5_1_grt  repair_timing   0* ... -494.028 ps  6 endpoints  s_axi_rvalid

At the clock tree stage it resized 30 cells, 15 of them to another threshold
voltage, and inserted one buffer for that path.
Sign-off holds ``test_mode`` at 0, which cuts the path, so sign-off and every
own check passed on build 1 but its record (the same ``excepted_endpoints``
line): partition SIGNOFF PASS (29 checks, ``--release`` PASS), top setup
+35.7 ps and hold +7.5 ps at FF, flat timing setup +6.5 ps and hold +7.5 ps
at FF, clock balance 15.2 / 19.2 ps, ``make lib-compare`` 1.6 / 0.7 ps and
``make part-compare`` 3.2 / 3.4 ps at SS / FF. The flow's constraint was
wrong, not the layout, but the top was built again with the line of
522f4f1, which gives that path 1,250 ps inside the block in the flow only.
In build 2 the flow's worst setup endpoint at the clock tree stage is
``u_axi_clock_gate.u_icg/ENA`` (-35.0 ps in the flow's own timing, met at
sign-off), as in earlier builds.

3 The reset path to the AXI valids
==================================

``make top-reset-valids`` (9b4a793) reads the ECO stage's final top. As
sign-off runs the timer, with ``test_mode`` at 0 and no arcs through an
asynchronous clear, it finds no path from ``axi_rst_n`` to either valid, so
neither an exception nor a view arc is needed in func (integration notes,
Section 6.3). With the timer's preset and clear arcs turned on it gives the
path's latest arrival, from the pin through the clear of the synchronizer's
second register, its ``QN`` and the gates in front of each port::

   paths from axi_rst_n to the two ports: 0
   s_axi_bvalid  latest   561.1 ps over 24 path points      (SS)
   s_axi_rvalid  latest   584.5 ps over 24 path points      (SS)
   s_axi_bvalid  latest   351.0 ps over 24 path points      (FF)
   s_axi_rvalid  latest   371.6 ps over 24 path points      (FF)

On the top of build 1 the same report gave 484.1 ps to ``s_axi_bvalid`` at
SS and 338.1 ps at FF. The figures have no limit: the AXI master is in the
same reset, and the specification asks only that the valids be low while it
lasts. The bench's ``+test=axi_reset`` checks that at 1 ps after the
assertion, without cell delays.

4 Clock balance check
=====================

``make top-clock-report`` now exits with status 1 when either corner is over
30 ps, and the ECO stage's final balance step fails the stage in the same
way. ``make test-clock-balance`` ran on the final top of build 1, with
partition views whose clock tree arcs are 60 ps later (8942a11)::

   FAIL: worst offset of a partition from the mean of the hub registers 75.2 ps, limit 30 ps
   FAIL: worst offset of a partition from the mean of the hub registers 49.2 ps, limit 30 ps
   balance final    FAIL: worst offset 75.2 ps, limit 30 ps
   [ERROR FLW-0993] clock balance 75.2 ps is over the 30 ps limit

With 40 ps (8576e19) FF read 29.2 ps and passed, because the partitions of
that top sit 19.2 ps early at FF, so the bad input was moved to 60 ps. On
the real views of build 2 the report gives 17.2 ps at SS and 16.3 ps at FF
and exits with status 0, and the ECO stage's final step gives the same
figures and PASS.

5 Figures
=========

The figures of release 1.2 and of build 2 are given in the following table,
from the sign-off command unless an own check is named.

=======================================  ============================  ============================
Figure                                   Release 1.2 (921ddef)         Release 1.3 (1f9f464)
=======================================  ============================  ============================
Sign-off, partition / top                PASS, 28 / 29 checks          PASS, 29 / 29 checks (top
                                                                       after ``--record``)
``--release``, partition / top           PASS / PASS                   PASS / PASS
Partition setup SS / hold FF             +128.3 / +3.8 ps              +125.9 / +9.0 ps
Top setup SS / hold SS / hold FF         +78.6 / +23.4 / +8.7 ps       +47.1 / +9.8 / +4.6 ps
Flat timing, func setup SS               +61.6 ps                      +15.5 ps
Flat timing, hold SS / FF, both modes    +22.5 / +3.8 ps               +8.3 / +3.8 ps
``make part-compare``, SS setup / hold   +3.4 / +3.2 ps, PASS          +3.5 / +3.2 ps, PASS
``make part-compare``, FF setup / hold   +3.5 / +1.9 ps, PASS          +3.4 / +1.9 ps, PASS
``make lib-compare``, SS / FF            0.8 / 0.5 ps                  1.5 / 0.7 ps
Clock balance, SS / FF (own check)       20.7 / 22.8 ps                17.2 / 16.3 ps
Clock slew at tree pins, partition       59.4 / 59.9 ps                46.5 / 42.2 ps
Clock slew at tree pins, top SS / FF     49.1 / 46.2 ps                47.6 / 44.5 ps
Partition utilization (own check)        55.7% (2,311 um2)             55.7% (2,309 um2)
Farthest partition port cell             7.2 um                        7.7 um
Power, partition / top                   12.73 / 106.8 mW              12.76 / 107.0 mW
IR drop, partition / top                 0.47% / 1.73%                 0.46% / 1.74%
Top cell area                            2,109.8 um2                   2,073.8 um2
Top logic cells                          9,730                         9,684
SLVT share                               5.62%                         5.72%
Scan shift                               16 of 16 chains               16 of 16 chains
=======================================  ============================  ============================

The own checks of ``make signoff`` (reset check, SLVT share, clock slew,
flat timing, scan shift, budget check, floorplan check, transit, clock
report, top views, ``make lib-compare`` and ``make part-compare``) all
passed. ``make handoff`` at 1f9f464 wrote the 34 hand-off files, with ``make
lib-compare`` and ``make part-compare`` passing inside it (manifest commit
1f9f464, no ``-dirty`` mark). ``signoff run --release`` on the top gave
SIGNOFF PASS with 30 checks, ``record`` among them.

The top's setup margin fell from +78.6 to +47.1 ps; its worst path is still
``axi_clk_en`` into the AXI clock gate. Its hold at FF is +4.6 ps after the
ECO stage, against +8.4 ps before it: the stage buffered seven partition
outputs of 28.9 to 30.2 fF at their pins and routed 21 nets again. Flat
setup reads +15.5 ps on the same ``axi_clk_en`` path, where the top's own
sign-off reads +47.1 ps; the cause of that difference was not traced.

6 Open
======

- The release build's partition folder comes from build 1's clean run, and
  its ``make signoff`` ran at 522f4f1, not at the release commit: 1f9f464
  adds the renewed ``runs/signoff.csv``, the ``top-reset-valids`` script and
  the 60 ps bad input, none of them an input of a build stage.
- ``make signoff`` does not pass on the top at 522f4f1, whose record predates
  the new reset path; it would at 1f9f464.
- The ``func`` reset path to the AXI valids is not timed by sign-off
  (Section 3).
- The flat setup margin on ``axi_clk_en`` (+15.5 ps) differs from the top's
  (+47.1 ps) for a reason not traced.
