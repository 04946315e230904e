..
   ============================================================================
   release_run.rst  make signoff from a clean checkout of release 1.0
   ============================================================================

==============================
Release 1.0 from a clean clone
==============================

1 Run
=====

``make signoff`` ran in a fresh clone of 128f628 (release 1.0) with an empty
build folder, from 01:57 to 04:07 (2 h 10 min wall time, 16.7 GB resident at
most), with 8 threads for the partition and 10 for the top. The partition and
its views took 24 minutes, the top to GDS 60 minutes and its ECO stage 4. The
sign-off command on both levels and the own checks took the remaining 43
minutes. The make exit status was 0.

In the same checkout, ``signoff run --release`` ran on each level (``--out
build/signoff/rel_part`` and ``rel_top``) once the run's sign-off steps had
passed, while its own checks went on. ``make handoff`` and ``make
lib-compare`` followed the run. The ``lock`` check was not applicable in
the clone, which has no locked set beside it. It passes in the working
checkout, on the same limits files, in the release run of the top at
21ce2fc (Section 5), which therefore counts 30 checks.

2 Result
========

Both levels gave SIGNOFF PASS in the normal and in the release run, and every
own check passed, as the following table gives.

=========================  =================================================================
Step                       Result
=========================  =================================================================
Partition sign-off         SIGNOFF PASS, 28 checks, ``record`` 19 of 19
Top sign-off               SIGNOFF PASS, 29 checks, ``record`` 20 of 20
Partition, ``--release``   SIGNOFF PASS, 28 checks, 4 minutes
Top, ``--release``         SIGNOFF PASS, 29 checks, 19 minutes (``drc`` 1,115 s)
Top ECO stage              nothing to repair, the routed top copied
Reset, netlists            0 failures
SLVT share                 5.77% (partition 5.59%, top 7.17%)
Clock slew                 46.1 ps partition, 53.4 / 50.5 ps top (SS / FF), both modes
Flat timing                func setup +25.0 ps, hold +29.7 / +6.2 ps (SS / FF), shift hold
                           the same, 0 pins over the transition or load limits
Scan shift                 16 of 16 chains, longest 1,321 flops, 21,125 scan flops
Port budgets               0 differences
Partition floorplan        7 checks passed
Transit                    32 paths within 5 cycles, the longest 4
Clock balance              10.6 ps at SS, 24.1 ps at FF
=========================  =================================================================

The sign-off figures are those of clean_run_second to the last digit: setup
+116.4 ps and hold +6.2 ps on the partition, setup +32.6 ps, hold +29.7 ps at
SS and +7.3 ps at FF on the top, 108.0 mW, 1.75% IR drop and 2,099.1 um2 of
cells at the top. The routed and final databases and netlists of both levels
and the partition's views have the same checksums as those of
clean_run_second. The SPEF files and GDS streams differ only in their dates
(the SPEF compared without its ``*DATE`` line, the GDS with the dates of its
library and structure records set to zero).

The partition's views were written one corner to a session. The first
``cell_rise`` table of the views gives 100.2, 121.3 and 159.4 ps at FF, TT
and SS, so the fast view does not carry the slow delays there. The other
arcs were not compared.

3 Hand-off
==========

``make handoff`` built its 30 files from the run's databases and wrote the
manifest with the commit 128f628, without a ``-dirty`` mark. ``make
lib-compare`` fails on the top's Liberty view as it did on clean_run_second,
which the integration notes, Section 6, list as a miss with its cause.

4 Cause of the lost setup
=========================

clean_run_second left open why the top lost 72 ps of setup to the
transition limit. The worst path is the same in both runs, from
``axi_clk_en`` to the enable of the AXI clock gate, and the split of its
slack is given in the following table (sign-off, ``func``, SS).

=====================================  ==================  ==================  =========
Part of the path                       top_route_fourth    clean_run_second    Change
=====================================  ==================  ==================  =========
Reference register clock arrival       629.8 ps            615.4 ps            +14.4 ps
Port to ``ENA``                        89.1 ps             164.7 ps            -75.6 ps
Clock gate ``CLK`` arrival             167.6 ps            153.1 ps            -14.5 ps
Clock gate setup time                  53.9 ps             50.4 ps             +3.5 ps
Slack                                  +104.8 ps           +32.6 ps            -72.2 ps
=====================================  ==================  ==================  =========

The input delay counts from a register of the hub tree, and the gate hangs on
the clock root, so the two clock arrivals moved together and cancel. The
loss is the wire from the west pin to the gate, 240 um away at the die's
centre. On top_route_fourth it had two buffers and ran 175 um on M4. On the
release database it has four buffers about 77 um apart, and the router put
each short net on M2 (76 um of M2 on each of the first two, 42 um of M2 and
39 um of M4 on the third), which costs about 45 ps a stage. The lengths come
from the nets' routed wires in both databases. The repair that placed these
buffers was not traced, and no fix was tried. A layer range for this net, or
the gate placed near the clock entry, would be the next step. The budget of
``axi_clk_en`` (500 ps outside the block) still holds with 32.6 ps to spare.

5 After the run
===============

``scripts/hold_classes.tcl``, run on the final databases of clean_run_second,
which have the same checksums as this run's, counts 3,533 hold buffers at
the top (1,517 on scan inputs, 508 on port inputs, 1,508 others) and 475 in
the partition (76 port inputs, 112 scan inputs, 63 SRAM inputs,
33 outputs, 191 others).

On main after the release, the testbench gained ``+test=test_mode``
(d444396), which catches the top's mutant 18, the inverted ``test_mode`` path
of the AXI reset synchronizer. ``signoff run signoff/chubut_dm.toml
--release`` at 21ce2fc, on this run's databases in the working checkout, is
recorded in the following table, together with the release run of the
partition at d444396. The partition's stage stamps now hold content only
(513c848). None of these commits changes a flow input other than the stamps'
own rule.

==================================  =====================  =====================
Release run                         128f628 (this run)     after the release
==================================  =====================  =====================
Partition verdict                   SIGNOFF PASS           SIGNOFF PASS
Partition mutant survivors          14, 25, 91, 109        14, 25, 91, 109
Top verdict                         SIGNOFF PASS           SIGNOFF PASS, 30
Top mutant survivors                18, 22, 106, 111       22, 106, 111
==================================  =====================  =====================

6 Not checked
=============

``make handoff`` and ``make lib-compare`` ran after ``make signoff``, not
inside it. The top's hold buffers were counted by class but not traced to a
cause.
