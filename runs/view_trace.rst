..
   ============================================================================
   view_trace.rst  Release 1.0 timing views read against flat timing
   ============================================================================

=====================================
Release 1.0 views against flat timing
=====================================

1 Run
=====

This record traces each difference group of ``make lib-compare`` on the
release 1.0 views (written at 128f628 from the databases of release_run) to
its cause. It reads the comparison's own tables and worst-path reports, the
view files, and the source of OpenSTA's ``write_timing_model``
(``search/MakeTimingModel.cc`` of the OpenSTA repository), which wrote every
view of both levels. The partition's view was compared at the pins of its
eight copies once, in func at FF, with the comparison that this release adds
(``make part-compare``, checks description, Section 5.3). Differences are view
minus flat, in ps: positive is optimistic.

2 Top view, by group
====================

=========================  ============  ============  ===================================================
Port and check             SS            FF            Cause
=========================  ============  ============  ===================================================
``pl_in_ready`` hold       +100.6        +60.8         One clock-to-output table, from the latest path
``amp_out_data[*]`` hold   +23.7         +13.5         The same
``pl_in_data[*]`` setup    +40.6         +25.0         Checks computed without the derates
``pl_in_data[*]`` hold     +39.6         +25.3         The same
``scan_in[*]`` setup       +71.5         +49.4         The same, on a longer path into a partition
``scan_en`` setup          +165.3        +111.2        The same, on the scan enable's buffer tree
``core_rst_n`` setup       +575.0        +383.2        Clock latency inside the check, none in the bound
``s_axi_araddr[*]`` setup  +59.0         +35.7         Checks without derates; arcs on ``clk``
``s_axi_rdata[*]`` hold    +26.7         +14.6         One clock-to-output table, from the latest path
=========================  ============  ============  ===================================================

Every output's setup agreed within 2.2 ps at SS and 1.8 ps at FF.

2.1 Output hold
---------------

``write_timing_model`` keeps the latest and the earliest arrival of every
output, but builds the clock-to-output table from the latest only
(``findClkedOutputPaths`` reads ``delays.value(output_rf, min_max_)`` with
``min_max_`` set to max). The view has one ``rising_edge`` group per output,
which serves both checks. Excerpt of the worst hold paths at SS (flat, then
the view in its wrapper):

::

   flat:  538.4 ^ u_north_port.in_ready$_SDFF_PN0_/CLK ... 738.8 ^ pl_in_ready (out)
          728.8   slack (MET)
   view:  0.0 ^ u_model/clk   839.4 v u_model/pl_in_ready (chubut_dm)
          829.4   slack (MET)

The view's 839.4 ps is its late table at the pin's load times the early
derate of 0.95. The flat earliest path arrives 100.6 ps sooner.

2.2 Input checks
----------------

``write_timing_model`` moves the SDC's derating factors aside before it
times the block (``saveSdc`` calls ``Sdc::moveDeratingFactors``), so every
setup and hold margin is nominal. A reader's ``set_timing_derate -cell_delay``
does not touch check arcs, so the margins reach the chip without the block's
5%. At ``pl_in_data[21]`` at SS the flat path has 260.2 ps of data
(late, derated) against 535.7 ps of capture clock (early, derated): the
nominal margin is short by 5% of their sum, 40.6 ps, which is the
difference in the table. The scan ports have the longest such paths
(``scan_in`` enters a partition, ``scan_en`` fans out to 21,125 flops),
hence their larger figures. The partition view adds the same error inside
each copy, and its checks are scalar at an ideal input slew (Section 3).

2.3 Resets
----------

The SDC bounds both resets with ``set_max_delay 1250 -ignore_clock_latency``
and no hold check. Flat timing ends that bound at the first gate behind the
input buffer (``_18068_/A2`` at 125.3 ps, slack 1,124.7 ps). The view turns
the path into a setup check on ``clk`` with a margin of data delay less the
capture clock's latency, so the bound, which ignores latency, gives it
1,699.6 ps of slack: 575 ps more, the clock latency inside the block with
derates. Liberty has no check that ignores the clock's latency, so the new
views give the resets no arc (integration notes, Section 6).

2.4 AXI ports
-------------

``write_timing_model`` gives arcs only to clocks that enter at a port, so the
writer deleted ``axi_clk`` and timed its registers from ``clk`` through the
gate. The comparison timed both sides on ``clk`` with a single cycle, so the
two-cycle relation of the AXI clock was not compared at all; its figures are
the missing derates of Section 2.2 on the inputs and the late table of
Section 2.1 on the outputs.

3 Partition view
================

At FF in func, compared at the 2,632 pins of the eight copies, the release
1.0 partition view read up to +35.3 ps for setup (``rst_n``, the input
checks without derates) and +36.6 ps for hold (``seq_valid``, the late
clock-to-output table). The top's own sign-off timed its paths out of the
partitions with that table, so its hold figures on those paths rested on
the latest path. Flat timing, which reads the partition netlist, timed them
right: its hold was +6.2 ps at FF.

4 Commits
=========

The views and checks traced here are those of release 1.0 (128f628). The
new views and checks are in dbfe21d, release 1.1 (release_1_1).
