..
   ============================================================================
   top_route_second.rst  Second routed top, partitions on their own tree
   ============================================================================

=============================================
Top, second route with the partition H-tree
=============================================

1 Run
=====

The top was rebuilt from synthesis against the third routed partition with
the changes of 8c34166 as they stood then. The partitions come off the clock
net before the tree is built and are fed from a repeated H-tree on the spine
(centre buffer, a tap between rows 1 and 2, a tap between rows 3 and 4, at
most 40 um between repeaters). Every scan chain ends on a spine flop after
its partition. The run used 8 threads (``make top-final``, 06:41 to 07:53)
and the balance step read the clock wires with the platform's figures. The
sign-off command then ran without the bench, coverage and mutants
(``build/signoff/top_r2``), and drc ran on its own (``build/signoff/top_drc``).

2 Result
========

The sign-off figures are given in the following table beside those of the
first routed top.

==========================================  ====================  ====================
Figure                                      First route           Second route
==========================================  ====================  ====================
Setup WNS, SS                               -78.3 ps              +72.7 ps
Hold WNS, func SS, func FF, shift SS        -14.9, -11.3, -28.2   +9.9, +5.9, +0.7 ps
Mean register latency, SS                   about 920 ps          564 ps
Static IR drop (bump feed points)           not read              1.11%
Power                                       not read              69.9 mW
Clock pin slew at TT (sign-off)             165 ps                46.0 ps
DRC (405 of 2,025 windows)                  not run               pass
LVS, routing, crossings, gate-level runs    not read              pass
Placed cells at the top                     15,616                15,545
==========================================  ====================  ====================

The checks that still failed were these:

::

   OPEN  constrained  16 endpoints are unconstrained: u_hub.cfg_count[16]$_DFF_P_/SI, ...
   OPEN  electrical   slew/func/SS: 2 pins over; worst _10021_/A 0.3328 ns (at most 0.32)
   OPEN  equiv        16 of 1840 macro inputs differ from the synthesised netlist: u_part_w4/scan_in[0], ...
   OPEN  structure    2 constant outputs ... s_axi_bresp[0], s_axi_rresp[0]

The 16 endpoints are the scan inputs of the flops that end the chains. The
partition's view held ``scan_en`` at 0, which leaves its ``scan_out`` with no
arc, because the chain's last gate ties the pin low in operation. The views
now keep ``scan_en`` free. The partitions' ``scan_in`` pins are rewired by
the stitching and are now listed as inserted. The byte-offset address bits
and the low response bits are allowed with their reasons.

3 Clock balance
===============

The project's clock report read the extracted tree one corner a session
(``make top-clock-report TOP_CLOCK_STAGE=6_final``)::

   hub registers             533     473.2     492.0     530.0
   AXI registers             189     560.4     564.3     569.2
   u_part_e2        328.6     208.9     537.6      +45.6
   FAIL: worst offset of a partition from the mean of the hub registers 45.6 ps, limit 30 ps

Every partition was late, by 27.6 to 45.6 ps at SS and 6.6 to 16.5 ps at
FF, where the balance step had put them at +3.5 to +23.4 ps at SS and -16.1
to -4.6 ps at FF. None of the wire figures that the balance step can use
reads the routed tree. On the routed placement the hub mean at SS came out
at 626.1 ps with the platform's figures, 533.2 ps with M5's, 548.2 ps with
M4's and 581.9 ps with M3's, against 492.0 ps extracted. The step now aims
the partitions 20 ps early, which is the bias seen here at the centre of
the two corners.

4 ECO tried
===========

A repair script on the routed database was tried on a copy of it. It read
the offsets with extracted wires and asked for one more buffer ahead of the
register tree (worst partition 21.9 ps after it), then repaired two slews
and 20 hold endpoints. Its repairs ran on wire-load estimates
(``EST-0027 no estimated parasitics``), and the detailed router took new
guides for every net and started over (536,417 violations at 80% of the
first iteration), so the run was stopped and the script was not kept. The
balance target above and a slew margin of 35% after the tree replace it.

5 Own checks
============

The scan trace now follows a port register's next scan input and passes the
gate on each partition's ``scan_out``, and all 16 chains traced and shifted
on this run's netlists::

   SCAN SHIFT PASS (16 chains, longest 1321 flops)

Flat timing, the reset check on the netlists, the SLVT share and the clock
slew check were not run on this database.
