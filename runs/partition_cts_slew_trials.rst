..
   ============================================================================
   partition_cts_slew_trials.rst  Clock-tree trials for the 60 ps clock slew
   ============================================================================

=============================================
Partition, clock-tree trials for clock slew
=============================================

1 Runs
======

The partition's tree was rebuilt 16 times from the placed database of the
third route (``3_place.odb``) in scratch work areas, with 4 threads, to find
settings that meet the clock slew of 60 ps at SS. Each trial ran the tree
stage alone, and the promising ones went on to global routing. One, t12,
was routed in detail and extracted with the kit's rules. None of them is
the flow's database, and the flow was not changed.

2 Diagnosis
===========

On the routed tree of the third route the slow pins are the inputs of the
leaf buffers. Each level-four buffer drives one net of 70 to 127 um across
the banks to leaf buffers in other channels, because the tree builder's
obstruction-aware mode pushed every level-three and level-four buffer into
two of the vertical channels. The driver pin switches in 16 to 39 ps, and
about 2 kohm of M4 and M5 against 25 to 45 fF does the rest. The root net
(92 um from the ``clk`` pin) and the ``ICGx4`` driving a 25 fF bank clock
pin add 70 ps and 65 ps.

3 Result
========

The trials are given in the following table, with the worst clock pin slew
at SS from placement estimates unless marked.

=====  ==========================================================  ==========  =======  ===============
Trial  Settings                                                    Worst slew  Buffers  Setup / hold
=====  ==========================================================  ==========  =======  ===============
base   as in the flow                                              117.1 ps    153      +55.5 / +9.6
t1     ``configure_cts_characterization -max_slew 60e-12``         117.1 ps    153      unchanged
t3     ``repair_clock_nets -max_wire_length 40``                   85.6 ps     176      +58.0 / +6.9
t5     ``-no_obstruction_aware``                                   85.5 ps     153      +77.9 / +10.0
t6     t5, ``ICGx8DC`` bank gates, each behind a BUFx6f of its     62.6 ps     170      +81.1 / +10.0
       own, a BUFx24 at the clk pin
t11    t6 without the clk pin buffer, repair at 50 um              52.1 ps     172      +55.9 / +10.0
t12    t11 with ``-sink_clustering_buffer BUFx12_ASAP7_75t_L``     48.0 ps,    251      +80.8 / +9.1
                                                                   53.7 ps
                                                                   routed
=====  ==========================================================  ==========  =======  ===============

Trial t12 met the limit after detailed routing and extraction at SS (53.7
ps) and FF (42.1 ps) in ``func``, with setup +62.9 ps and hold +2.4 ps at
FF. It costs 98 more clock buffers and raises the flop skew at SS from 49
ps to 69 ps. Its margin to the limit is 6 ps.

4 Not checked
=============

The trials were not taken to GDS, and shift mode, the port registers' skew,
the views and the top were not checked with them. The recipe has not been
put into the flow, because a new partition tree restarts the top, and the
top's own tree has not been measured against the same limit.
