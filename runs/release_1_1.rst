..
   ============================================================================
   release_1_1.rst  make signoff from a clean checkout of release 1.1
   ============================================================================

==============================
Release 1.1 from a clean clone
==============================

1 Run
=====

Release 1.1 is commit dbfe21d. It changes the writer of the timing views of
both levels (``flow/common/liberty_views.tcl``), the view comparisons, and
the top's stage stamps and ``PART_VIEWS`` default. The partition's views
changed, and the top reads them from placement on, so the top was rebuilt.

``make signoff`` ran in a fresh clone of dbfe21d with an empty build
folder, from 08:34 to 11:34 UTC (3 h 0 min, 16.9 GB resident at most; its sign-off steps and own checks shared the machine with the runs below from 10:25 on wall time), with 8 threads for
the partition and 10 for the top. Its exit status was 0. In the same
checkout, once its sign-off runs had passed, ``signoff run --release`` ran
on each level (``--out build/signoff/rel_part`` and ``rel_top``), then
``make part-compare`` and ``make part-compare-bad`` (with their own
``CHECKS_BUILD``, since the run's own checks wrote the netlists at the same
time), ``make handoff`` (which runs ``make lib-compare``) and ``make
lib-compare-bad``. A second clone of dbfe21d on the same build ran
``signoff run signoff/chubut_dm.toml --record`` to renew the top's rows of
``runs/signoff.csv``. The ``lock`` check was not applicable in the clones,
which have no locked set beside them.

The commits after dbfe21d change the comparison script's AXI lines (which
now name the view's pins, as the integration notes give them to the chip),
documents and run records. No input of a database or a view changed. The
comparison at the later commit is in Section 4.

2 Result
========

=========================  =================================================================
Step                       Result
=========================  =================================================================
Partition sign-off         SIGNOFF PASS, 28 checks, ``record`` 19 of 19
Top sign-off               SIGNOFF PASS, 29 checks, ``record`` 20 of 20
Partition, ``--release``   SIGNOFF PASS, 28 checks; survivors 14, 25, 91, 93, 109
Top, ``--release``         SIGNOFF PASS, 29 checks; survivors 22, 106, 111
Top ECO stage              nothing to repair, the routed top copied
Reset, netlists            0 failures
SLVT share                 5.77% (partition 5.59%, top 7.15%)
Clock slew                 46.1 ps partition, 52.4 / 50.9 ps top (SS / FF), both modes
Flat timing                func setup +28.9 ps, hold +30.6 / +6.2 ps (SS / FF); shift hold
                           the same; 0 pins over the transition or load limits
Scan shift                 16 of 16 chains, longest 1,321 flops, 21,125 scan flops
Port budgets               0 differences
Partition floorplan        7 checks passed (utilization 56.0%)
Transit                    32 paths within 5 cycles, the longest 4
Clock balance              18.6 ps at SS, 21.6 ps at FF
``make lib-compare``       PASS in all four runs: worst 2.0 / 1.4 ps in ``func``, 2.0 / 1.3 ps in ``shift`` (SS / FF)
``make part-compare``      FAIL as a listed miss: worst setup -37.4 / +28.2 ps, hold +30.2 /
                           +15.7 ps (SS / FF), at 8 pin groups of 58 (Section 3.2)
Bad views                  ``make lib-compare-bad`` failed as it must on both bad views
                           (``pl_out_valid`` setup -104.3 ps with the shifted arc,
                           ``pl_out_data[*]`` hold +24.9 ps with late tables for hold);
                           ``make part-compare-bad`` failed as it must (``seq_data[*]``
                           hold +11.0 ps)
``make handoff``           34 files, manifest commit dbfe21d with no ``-dirty`` mark; ``make lib-compare`` ran inside it
=========================  =================================================================

The partition's final database has the checksum of release 1.0's
(``be69ce6f...``), so every partition figure is unchanged: setup +116.4 ps,
hold +6.2 ps, 12.88 mW, IR drop 0.65%. Its views are new.

The top's sign-off figures, against release 1.0 (release_run):

======================  ==============  ==============
Figure                  Release 1.0     Release 1.1
======================  ==============  ==============
Setup at SS             +32.6 ps        +43.5 ps
Hold at SS / FF         +29.7 / +7.3    +30.3 / +10.3 ps
Power                   108.0 mW        107.9 mW
IR drop                 1.75%           1.75%
Cell area               2,099.1 um2     2,101.1 um2
Placed cells            16,160          16,150
Wire length             313,070 um      314,766 um
======================  ==============  ==============

The worst setup path is still ``axi_clk_en`` into the AXI clock gate. The
top's flow inserted 3,384 hold buffers after the tree and 163 after global
routing, reading the partitions' early clock-to-output arcs.

3 Views
=======

3.1 Top view
------------

The top's view agrees with flat timing within 2.0 ps at SS and 1.4 ps at FF
at every timed port in ``func``, and within 2.0 / 1.3 ps at the scan ports
in ``shift``, the AXI ports timed on ``axi_clk`` flat and on ``clk`` with the
multicycle paths of the integration notes, Section 6.4, on the view. The
worst difference of each group:

==========================  ===========  ===========
Ports and check             SS           FF
==========================  ===========  ===========
Outputs, setup / hold       +1.5 / -1.2  +1.4 / -1.2
Inputs, setup / hold        0.0 / 0.0    0.0 / 0.0
AXI outputs, setup / hold   +1.4 / -1.2  +1.3 / -1.2
AXI inputs, setup / hold    0.0 / 0.0    0.0 / 0.0
``scan_in``, setup / hold   +2.0 / -1.4  +1.3 / -1.0
``scan_out``, setup / hold  +0.7 / -0.7  +0.7 / -0.6
``scan_en``, setup / hold   +1.9 / 0.0   +1.3 / 0.0
==========================  ===========  ===========

The figures in ``shift`` are those of ``func`` for the scan ports. The
inputs agree to 0.05 ps because the comparison drives them at the tables'
first point (no input driver, an ideal clock at the clock port), where the
view's figures were timed; the slew axes of the check tables are used at the
partition's pins, where the top's drivers set the slews (Section 3.2), and
not by this comparison. ``core_rst_n`` and ``axi_rst_n`` have no arc and are
named with their reason; their flat slack is +1,109.9 and +1,157.7 ps at SS
against the SDC's bound. The tables are in the hand-off
(``timing/lib_compare_*_table.txt``).

3.2 Partition view
------------------

The partition's view agrees with flat timing within 5 ps at every pin of
the eight copies but those of the following table, in both modes (the
figures are the same in ``func`` and ``shift``; Pins counts the pins
outside 5 ps at SS / FF). The worst slack of every
group agrees within 2.6 ps at SS and 3.6 ps at FF, but ``idx_data[*]``
setup (-23.9 / -16.0 ps, pessimistic) and ``didx_valid`` setup (+7.4 /
+9.2 ps, optimistic).

========================  =====  =============  =============  ==============================================
Group, check              Pins   SS             FF             Cause
========================  =====  =============  =============  ==============================================
``idx_data[*]`` setup     23/20  -37.4 ps       -16.6 ps       The input buffers of some ``idx_data`` bits
                                                               sit far inside the copy: up to 22.2 fF of wire
                                                               (``idx_data[18]``), which the view lumps at the
                                                               pin. The top's driver sees that whole load,
                                                               while flat timing sees it behind the wire's
                                                               resistance
``idx_data[*]`` hold      25/18  +30.2 ps       +15.7 ps       The same: the later driver output gives the
                                                               view's hold its margin
``didx_valid`` setup      3      +22.6 ps       +28.2 ps       ``u_part_e4``: 10 fF of wire inside and a long
                                                               wire outside; the view's output drive, tabled
                                                               against a lumped load, sees the outer wire as
                                                               lighter than flat timing does
``didx_valid`` hold       0/1    under 5 ps     -7.6 ps        The same
``seq_data[*]`` setup     2      +7.0 ps        +9.1 ps        The same, at ``u_part_e2/seq_data[8]``
``didx_data[*]`` setup    10/0   -7.1 ps        under 5 ps     The same
========================  =====  =============  =============  ==============================================

Both are limits of a Liberty cell, which gives an input one capacitance and
an output one drive: the wire inside the copy can be moved only by moving
the input buffers to their pins, a layout change that this release does not
make. Flat timing reads the partition netlist and SPEF, so the top's flat
figures hold these paths right. The view's optimistic hold at
``idx_data[18]`` stands on a pin whose flat hold slack is +12.7 ps at SS.

Before this release (release 1.0 views, same comparison on the release 1.0
top at FF in ``func``) the partition view read up to +35.3 ps for setup and
+36.6 ps for hold (view_trace, Section 3).

3.3 Shift timing of the AXI clock
---------------------------------

In ``shift`` the flat timing check gave ``axi_clk`` a source latency of
the clock's arrival at the AXI clock gate plus the gate's delay. At SS that
put the gate's output at 171.3 ps against 204.4 ps in ``func``, 33 ps
early, which ``make lib-compare`` showed at ``scan_out[7]`` and
``scan_out[10]`` (-31.5 ps), whose chains end in AXI registers. The checks
now set the gate's test enable to 0 for timing, so the edge passes the gate
with its own delay, and the two modes agree at the gate. Flat timing in
``shift`` was 33 ps optimistic for setup and pessimistic for hold on paths
launched by the AXI registers before; its figures stand far from any limit
in that mode (setup +4,141 ps at SS).

4 Comparison at the later commit
================================

From the working checkout at the commit that gives the AXI multicycle
lines on the view's pins (d2f2ebc), ``make lib-compare`` ran on the release
run's databases and views (``CHECKS_PART_DIR``, ``CHECKS_TOP_DIR`` and
``CHECKS_TOP_VIEWS`` set to that build, with its own ``CHECKS_BUILD``). It
passed all four runs with the same figures: 2.0 / 1.4 ps in ``func`` and
2.0 / 1.3 ps in ``shift`` (SS / FF).

5 Commits
=========

Release 1.1 is dbfe21d; ``runs/signoff.csv`` renewed by ``--record`` and the
records are in the commits after it.
