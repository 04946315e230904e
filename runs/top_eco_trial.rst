..
   ============================================================================
   top_eco_trial.rst  Timing ECO stage tried on a saved routed top
   ============================================================================

=========================================
Top, timing ECO trial on a saved route
=========================================

1 Run
=====

The timing ECO stage (``make top-eco``, ``flow/top/eco.tcl``) repairs the
routed top in the flow variant ``eco`` and times every step on parasitics
extracted with the kit's rule set, in one session for each mode and corner.
It was tried on a saved copy of the third routed top, whose sign-off misses
it reproduces, in a scratch work area outside the repository's build folder
with the partition views saved beside that top::

   make top-eco FLOW_BUILD=<scratch> FLOW_THREADS=4

The run took 49 minutes on 4 threads, on a machine that was running other
flows: 2 minutes for the extraction and the six sessions of starting
figures, 2 minutes for the six repair passes, 39 minutes to legalise and
route, 4 minutes for the final report with its extraction, and 2 minutes
for the stream and the closing figures. Both columns of the table in
section 3 use the committed SDC of f7bd45b, whose ``scan_in`` budget in
``func`` is 450 ps.

2 Causes and fixes
==================

The stage's own report read the two open items of the third route as
sign-off had::

   before  shift  slow       4159.70       0.00     0     -8.28     -21.39     5     0     0     77.0     1
   repair  func   typical  clock  u_hub.seq_grant[1]$_SDFF_PN0_/CLK at 71.4 ps, BUFx6f_ASAP7_75t_SL repeater at (239.8, 351.4)

The five shift hold misses at SS are AXI inputs (``s_axi_wdata[2]``,
``s_axi_wdata[30]`` twice, ``s_axi_wdata[5]`` and ``s_axi_wvalid``) into
registers that the AXI tree clocks after the core clock's mean, from which
every port counts in shift. The shift pass at SS added nine ``BUFx2`` hold
buffers with a 5 ps margin (``Found 7 endpoints with hold violations``,
``Inserted 9 hold buffers``), and the shift pass at FF three more.

The slow clock pin was driven through 13.3 fF of wire, 70 um from its
repeater ``wire4929``. A second ``BUFx6f_ASAP7_75t_SL`` halfway along the
wire brought the pin from 71.4 ps to 11.6 ps at TT, and its own input reads
18.3 ps.

The trial found four tool behaviours that the stage now allows for:

* With both corners in one session, shift hold at FF read -50.5 ps on the
  AXI inputs, against +0.28 ps with the fast corner alone, because the AXI
  clock took the slow latency up to its gate. Each timing step loads one
  corner.
* The two modes as scenes of one session (``define_scene``, ``set_mode``)
  stopped with ORD-2018 in the arrival search of the reference-pin input
  delays. Each timing step loads one mode.
* OpenSTA passed no edge through the ICG with ``SE`` held at 1, so the AXI
  clock started at the gate with no latency. ``s_axi_wdata[2]`` then read
  +155.9 ps of shift hold at SS instead of -8.28 ps, and a hub scan input
  read -32.8 ps, which sign-off does not report. The stage reads the ICG
  clock arcs without their ``when`` condition.
* ``global_route -start_incremental`` and ``-end_incremental`` route only
  the edits made inside their own session. Ten of the 13 new nets got no
  guide and stayed open after detailed routing, which the step's check
  found at the end of one full run (``[ERROR FLW-0985] the ECO left nets
  unrouted``, after ``[WARNING ODB-0232] Net net9384 is not routed.``). The nets on changed
  cells are now named to the global router (``Routed nets: 23``), and a net
  without a guide stops the step before detailed routing.

The detailed router worked over the whole die although only 23 nets had
lost their wires. It read 179 violations after the first pass, 152 after
the second and third, and none after the fourth.

3 Result
========

The figures of the stage's report are given in the following table. Slacks
are the worst of each mode and corner, and the clock figure is the worst
slew at a register clock pin, against a limit of 60 ps at TT.

=====================  =====================  =====================
Figure                 Before                 After
=====================  =====================  =====================
Setup, func SS         +17.81 ps              +18.16 ps
Hold, func SS / FF     +28.20 / +6.99 ps      +28.22 / +7.00 ps
Hold, func TT          +14.20 ps              +14.21 ps
Hold, shift SS         -8.28 ps, 5 ends       +6.25 ps
Hold, shift FF / TT    +0.28 / +0.97 ps       +7.00 / +12.85 ps
Clock pin slew, TT     71.4 ps, 1 pin over    51.8 ps, none over
Clock pin slew, SS     77.0 ps                57.2 ps
Slew and cap misses    0                      0
Cells added            -                      13 (1 clock, 12 hold)
Router violations      -                      0
=====================  =====================  =====================

The stage was then run again on its own result. Every pass reported
``met, nothing repaired``, the routing step kept the database, and the ECO
results were byte copies of their source after 6 minutes::

   route   no cell was added or resized, so the routed database is kept as it is
   copy    nothing was repaired, so the ECO results are copies of the routed top

4 Open
======

The sign-off command was not run on the result, because its configuration
names the base. DRC and LVS of the ECO stream were not run, and the
partition GDS merged into the trial's stream came from the partition's
current build, not from the build that the saved views describe. The
technology LEF has no antenna rules, so the antenna check reads 0 whatever
the wires. The path that reruns the router after DRT-1231 was not met.

The passes after the first time new and split nets without wires. The
shift pass at FF read -8.1 ps at ``u_axi_regs.table_address[2]`` after the
SS buffers, where the routed result reads over +10 ps, and added three
buffers that were not needed.

The stage repairs register clock pins only. The inputs of 47 tree buffers
read over 60 ps at TT, up to 164.5 ps at ``clkbuf_leaf_41_clk_regs/A``.
Sign-off counted 2,073 pins on the third route, close to the 2,081 register
clock pins of the own count, and reported one of them.
