..
   ============================================================================
   release_1_2.rst  Release 1.2 build, port cells and routed clock balance
   ============================================================================

==================================
Release 1.2 from a clean clone
==================================

1 Run
=====

Release 1.2 rebuilds both levels from the RTL of f83a9e8. The partition's
port buffers are placed beside their pins before global placement, its
outputs drive a 30 fF load budget on ``BUFx4`` buffers, and the clock port
gets a buffer of its own after the tree (Floorplan and Clocking,
Section 2.5). The views of both levels are written with the writer of
partition_view_trace, Section 2.1, and carry the load budget as the
outputs' ``max_capacitance``. The top's func SDC holds the copies'
``scan_out`` pins low. The top's ECO stage balances the clock on the
routed, extracted top and buffers partition outputs near the budget.

The build took two steps in one build folder:

1. ``make signoff`` in a fresh clone of 46190d8 with an empty build folder,
   from 18:27 UTC, 8 threads for the partition and 10 for the top. The
   partition's rows of ``runs/signoff.csv`` were renewed by ``signoff run
   --record`` from its partition (221b1eb, the file only) and the clone was
   moved on to that commit while the top was placed. The partition signed
   off (SIGNOFF PASS, 28 checks). The top's run (``--record`` in a second
   clone on the same build) failed one check:

   ::

      fail capacitance/func/SS: 1 pins over; worst u_part_w4/seq_data[16] 30.73 fF (at most 30)

   The view gives that pin the 30 fF budget, and the top's wire there came
   out 0.7 fF over it. The ECO stage's timer counts no violation at a view's
   ``max_capacitance``, so its repair had not seen the pin. That run was
   stopped before its own checks.

2. The ECO stage now measures every partition output's load and buffers
   those within 5% of the budget at the pin (921ddef, which also holds the
   top's renewed rows of ``runs/signoff.csv``). The clone was moved on to
   921ddef and ``make signoff`` ran again in the same build from 21:21 UTC to 22:43 UTC.
   By their content stamps the partition and the top up to its routed
   database were not rebuilt, and the ECO stage, the sign-off runs and
   every own check ran again.

No database input differs between 46190d8 and 921ddef but the ECO script,
so a clean run at 921ddef would build the same databases, but the release
was not built from an empty folder at 921ddef in one run. ``signoff run
--release`` ran on each level in the same checkout (``--out
build/signoff/rel_part`` and ``rel_top``). The ``lock`` check was not
applicable in the clones, which have no locked set beside them.

2 Partition boundary
====================

Every port is buffered before global placement (``port_cells.tcl``), each
buffer is placed on the free site nearest its pin and held there through
the placer, then released, and the port nets are held against repair
(``post_global_place.tcl``). The clock port gets a ``BUFx6f`` beside its pin
after the tree (``post_cts.tcl``). The distance from each pin's centre to
the pins of the cells on its net, on the final database, is given in the
following table.

=========================  ==================================  ==================================
Figure                     Release 1.1                         Release 1.2
=========================  ==================================  ==================================
Farthest first cell        81.1 um (``idx_data[18]``)          7.2 um (``dseq_data[8]``)
``idx_data[18]``           81.1 um                             6.0 um
``didx_valid``             79.4 um                             1.8 um
``clk``                    46.9 um (a repeater of the tree)    1.7 um (``clk_port_buffer``)
Ports beyond 15 um         20                                  0
Ports beyond 5 um          ..                                  28 of 329
=========================  ==================================  ==================================

The floorplan check reads the distance on the placed partition in CI and on
the final one in ``make signoff``, and fails beyond 15 um. Its bad input
(``tests/cases/floorplan_far_port_cell.tcl``, the ``idx_data[18]`` buffer
moved 80 um in) fails it as it must::

   FAIL: first cell input141 of port idx_data[18] is 81.2 um from its pin, above 15 um

The first run of the change left the buffer of ``scan_en`` fixed and
do-not-touch, because the chains had joined more cells to its net, so that
``global_connect`` skipped it and the partition's grid check failed on its
supply pins. Every port buffer is now released.

The placement picture (``runs/img/partition_final.png``, the flow's final
report image) shows the port logic and its queues in the west column beside
the pins and the engines in their columns between the banks, as before.
The worst setup paths of the partition's sign-off at SS are the output
paths from the port registers to the pins under the 30 fF load
(``idx_rptr[5]`` +128.3 ps, then ``seq_data``), within the output budget.
The sign-off report lists no path between a port register and its queue
among them.

The dummy loads of the tree builder were left out (83 cells, 8.2 um2 in
release 1.1) to keep the port buffers inside the utilization limit. The
partition's utilization is 55.7% (2,311 of 4,149 um2) against 56.0%.

3 Views and the comparison
==========================

``make part-compare`` compares the partition's view with flat timing at
every pin of the eight copies, setup and hold, in both modes at SS and FF.
The worst difference of any pin, view minus flat, is given in the
following table.

Every pin of every copy agrees within 5 ps in both modes (``func`` and
``shift`` give the same worst figures). The worst pin differs by 3.4 ps for
setup and 3.2 ps for hold at SS (``seq_data[9]`` of ``u_part_e4``,
``idx_data[0]`` of ``u_part_w4``), and by 3.5 / 1.9 ps at FF. In release
1.1 the same check failed at 8 of the 58 groups, worst -37.4 / +30.2 ps at
SS and +28.2 / +15.7 ps at FF (release_1_1, Section 3.2). The largest
difference over the pins of each group, over both modes, is given in ps.

======================  =========  =========  =========  =========
Pin group                Setup SS   Setup FF    Hold SS    Hold FF
======================  =========  =========  =========  =========
``cfg_count[*]``             +1.2       +0.5       +2.3       +1.3
``cfg_root[*]``              +1.1       +0.5       +2.2       +1.5
``cfg_weight[*]``            +1.2       +0.6       +2.3       +1.5
``didx_data[*]``             +2.7       +3.4       -1.2       -1.4
``didx_grant``               +1.0       +0.3       +1.4       +0.6
``didx_grant_engine``        +0.5       +0.2       +1.8       +0.9
``didx_valid``               +0.4       +0.8       +0.5       +0.1
``didx_wptr[*]``             +2.4       +2.1       -1.7       -1.4
``dseq_data[*]``             +0.9       +0.3       +2.4       +1.5
``dseq_engine``              +0.8       +0.3       +1.6       +1.3
``dseq_rptr[*]``             +2.1       +1.9       -1.2       -1.4
``dseq_valid``               +0.7       +0.4       +1.4       +0.5
``idx_data[*]``              +1.1       +0.4       +3.2       +1.9
``idx_engine``               +0.7       +0.2       +1.6       +1.1
``idx_rptr[*]``              +2.1       +1.7       -1.6       -1.4
``idx_valid``                +0.9       +0.4       +1.6       +0.6
``rst_n``                    +1.0       +0.3       +1.5       +1.0
``scan_in[*]``               +0.8       +0.2       +0.7       +0.5
``scan_out[*]``              +0.8       +1.6       -0.7       -1.4
``seq_data[*]``              +3.4       +3.5       +1.1       -1.9
``seq_grant``                +0.8       +0.4       +1.6       +0.6
``seq_grant_engine``         +1.1       +0.4       +1.8       +1.0
``seq_valid``                +1.4       +1.1       +0.4       -0.2
``seq_wptr[*]``              +1.0       +1.2       -0.6       -0.9
``stat_busy``                +1.8       +2.3       +0.4       -0.6
``stat_error[*]``            +0.7       +0.9       -0.4       -0.7
``tbl_addr[*]``              +1.2       +0.5       +2.2       +1.3
``tbl_data[*]``              +1.2       +0.5       +2.4       +1.3
``tbl_valid``                +1.2       +0.4       +1.2       +0.8
======================  =========  =========  =========  =========

The figures are read from the comparison's tables
(``build/checks/part_compare/*_table.txt``) by hand. ``seq_data[8]`` of
``u_part_e2``, +5.1 to +6.2 ps at FF before, now lies within the
``seq_data`` figures above.

``make lib-compare`` compares the top's view with flat timing, and every timed port agrees within 0.8 ps at SS and 0.5 ps at FF, in ``func``
and at the scan ports in ``shift`` (release 1.1: 2.0 / 1.4 ps and 2.0 /
1.3 ps). All output, input and AXI groups read 0.0 ps. The scan ports read
the largest differences: ``scan_in`` +0.8 / +0.2 ps for setup and +0.6 /
+0.5 ps for hold, ``scan_en`` +0.4 / +0.1 ps for setup (SS / FF).

4 Clock balance
===============

4.1 Figures of this build
-------------------------

The balance is the worst offset of a partition's registers from the mean
of the hub registers. The tree step sets it on estimated wires, and the
ECO stage measures it again on the routed, extracted top at SS and FF
together and delays any partition more than 20 ps off at either corner
(``eco.rpt``). In this build the routed offsets were within that margin but
``u_part_e1`` (+20.8 ps at SS, -3.2 ps at FF). One ``BUFx2`` there would
have given +38.9 / +7.1 ps, worse than none, so the stage added nothing.

=========================================  ==========  ==========
Stage                                      SS          FF
=========================================  ==========  ==========
Tree step, estimated wires (own report)    9.0 ps      34.7 ps
Routed top, before the balance stage       20.8 ps     16.5 ps
After the balance stage (no change)        20.8 ps     16.5 ps
After the ECO stage's repairs              20.7 ps     16.7 ps
Release 1.1                                18.6 ps     21.6 ps
=========================================  ==========  ==========

From the tree step to the extracted tree the partitions' offsets moved by
+2.5 ps (``u_part_w4``) to +15.7 ps (``u_part_e1``) at SS and by +18.1 to
+25.9 ps at FF. The tree step aims every partition 20 ps early to allow for
that move, but the move differs by 13 ps between copies of one build.

4.2 Why the hub registers moved between two builds
--------------------------------------------------

The tree step balances the partitions on estimated wires. It first puts
``BUFx24_ASAP7_75t_L`` stages ahead of the register tree until the latest
partition is within 10 ps of a target 20 ps early, and then delays each
early partition by ``BUFx2_ASAP7_75t_L`` stages. The 20 ps is a fixed
correction, read once on the second routed top (top_route_second), for the
amount by which the extracted tree differs from the estimate. In the
rebuild at bec9c92 the partitions' clk pins moved by less than 5 ps from
release 1.1 while the hub registers' routed mean moved 16.4 ps at SS and
11.6 ps at FF (partition_view_trace, Section 4). The tree step had
balanced both builds to the same estimated target, so the hub registers
must have moved between the estimate and the extraction, by an amount that
the fixed correction cannot follow. A stage of the root chain is not the
cause: one ``BUFx24`` stage takes 29.3 ps at SS and 15.8 ps at FF (a chain
of four with 3 fF between stages, liberty tables alone), a ratio of 1.9,
while the move had a ratio of 1.4, which is that of a mix of wire and cell
delay. The rebuild's views changed every partition output's tables, and
the top was placed and its tree built again from them, so the hub
registers, their leaf buffers and the nets between them were placed and
routed differently.

The databases of both builds were lost with the build machine, so the move
was not traced net by net and the cause above is read from the recorded
figures, not reproduced. This build shows the same effect within one top:
the move from estimate to extraction differs by 13 ps between copies
(Section 4.1). The balance stage on the routed top now measures the result
instead of relying on the correction.

5 Before and after
==================

The figures of both releases are given in the following table. The
sign-off figures are those of the sign-off command, the others of the
project's own checks named.

=======================================  ============================  ============================
Figure                                   Release 1.1 (dbfe21d)         Release 1.2 (921ddef)
=======================================  ============================  ============================
Sign-off, partition / top                PASS, 28 / 29 checks          PASS, 28 / 29 checks
``--release``, partition / top           PASS / PASS                   PASS / PASS
Farthest partition port cell             81.1 um, 20 ports over 15 um  7.2 um, none over 15 um
``make part-compare``, SS setup / hold   -37.4 / +30.2 ps, FAIL        +3.4 / +3.2 ps, PASS
``make part-compare``, FF setup / hold   +28.2 / +15.7 ps, FAIL        +3.5 / +1.9 ps, PASS
``make lib-compare``, SS / FF            2.0 / 1.4 ps                  0.8 / 0.5 ps
Clock balance, SS / FF (own report)      18.6 / 21.6 ps                20.7 / 22.8 ps
Partition setup SS / hold FF             +116.4 / +6.2 ps              +128.3 / +3.8 ps
Top setup SS / hold SS / hold FF         +43.5 / +30.3 / +10.3 ps      +78.6 / +23.4 / +8.7 ps
Flat timing, func setup SS               +28.9 ps                      +61.6 ps
Flat timing, hold SS / FF, both modes    +30.6 / +6.2 ps               +22.5 / +3.8 ps
Partition utilization (own check)        56.0% (2,323 um2)             55.7% (2,311 um2)
Partition hold buffers (own count)       475                           437
Top hold buffers inserted (tree, route)  3,384 and 163                 3,606 and 163
Power, partition / top                   12.88 / 107.9 mW              12.73 / 106.8 mW
IR drop, partition / top                 0.65% / 1.75%                 0.47% / 1.73%
Top cell area                            2,101.1 um2                   2,109.8 um2
Clock slew at tree pins, partition       46.1 ps                       59.9 ps (limit 60)
Clock slew at tree pins, top SS / FF     52.4 / 50.9 ps                49.1 / 46.2 ps
SLVT share                               5.77%                         5.62%
Scan shift                               16 of 16 chains               16 of 16 chains
=======================================  ============================  ============================

The own checks of ``make signoff`` (reset check, SLVT share, clock slew,
flat timing, scan shift, budget check, floorplan check, transit, clock
report, top views, ``make lib-compare`` and ``make part-compare``) all
passed, and the run exited with status 0. ``make handoff`` then built the 34
hand-off files in the same checkout, with ``make lib-compare`` and ``make
part-compare`` passing inside it (manifest commit 921ddef, no ``-dirty``
mark). ``signoff run --release`` gave SIGNOFF PASS on the partition (28
checks; survivors 14, 25, 91 and 109) and the top (29 checks; survivors 106 and 111,
as in the verification description, Section 5).

6 Open
======

- The build was not made from an empty folder in one run at the release
  commit (Section 1): the ECO stage ran again after its fix.
- Partition hold at FF is +3.8 ps, below the 5 ps that the partition keeps
  for flat timing (release 1.1: +6.2 ps). The worst path runs from a port
  register on an early leaf buffer (``u_port.cfg_weight_q[16]``) into the
  scan input of a queue entry. Flat timing reads +3.8 ps too, so the margin
  was not used, but it is not kept. No repair was tried.
- The partition's clock slew at ``clkbuf_leaf_13_clk_ports/A``, a leaf
  buffer of the port registers, is 59.9 ps against the 60 ps limit at FF.
- The routed balance stage loads SS and FF in one session and read the FF
  offsets 6.1 ps earlier than the clock report, which loads one corner (e.g.
  ``u_part_w4`` -16.7 against -22.8 ps). Its cause was not traced. In this
  build the stage added nothing, so the figures above are those of the
  report.
- The ECO stage's timer counts no violation at the view's
  ``max_capacitance``; the stage measures the loads itself (Section 1).
