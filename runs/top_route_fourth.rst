..
   ============================================================================
   top_route_fourth.rst  Fourth routed top, first passing sign-off
   ============================================================================

=========================================
Top, fourth route and sign-off pass
=========================================

1 Run
=====

``make top-final`` ran with 10 threads from 16:53 to 18:20 on the flow of
f7bd45b with the views of partition_route_sixth, from synthesis, because
the partition's LEF had changed. The sign-off command ran in full into
``build/signoff/top11``, and again with ``--record`` into
``build/signoff/chubut_dm`` once the pending rows of the misses that had
closed were taken out. ``make -k checks`` read both final databases.

.. image:: img/top_6_final.png
   :width: 500

2 Causes and fixes
==================

The clock pin of ``u_hub.seq_grant[1]`` had 71.4 ps at TT on the third
route. That flop sat 77 um from its driver, a repair buffer on a leaf net
that the tree builder had stretched across the channel, because the hub's
grant registers lie at the spine's edge beside the partition pins. The
tree is now built without obstruction awareness and with ``BUFx12`` leaves,
and every clock net longer than 50 um gets repeaters before the partitions
are balanced. On this route the farthest register sits 49 um from its leaf
buffer.

The 16 ``scan_in`` ports had lost their port buffers in the stitching. Each
now gets a ``BUFx2`` beside its pin, and repair buffers the wire from there
to the partition. The stage after the tree then read -82 ps of setup at
``u_part_e1/scan_in[1]``, since the wire from the west edge to the farthest
partitions takes about 330 ps at SS, and the top's 625 ps ``scan_in``
budget left it 250 ps. The budget is now 450 ps in ``func``, the chain
input being static there.

The AXI registers read 7 ps early in the balance step of the third route
and 77 ps late on its extracted tree. They were aimed 80 ps early in this
run. A bulk step of the delay chain overshot to +2 ps in a first attempt,
so the chain now grows one ``BUFx24`` at a time (-81.2 ps at the balance
step). On the extracted tree they came out 25 ps early at SS and 28 ps
early at FF, so the bias of the third route did not repeat with the new
tree.

3 Result
========

The figures are given in the following table, from the sign-off command
unless marked otherwise.

==================================  ==================  ==================
Figure                              Third route         Fourth route
==================================  ==================  ==================
Verdict                             OPEN, 26 passed     PASS
Setup WNS, SS                       +5.0 ps             +104.8 ps
Hold WNS, FF, ``func`` / ``shift``  +7.0 / pass         +3.9 / +3.9 ps
Hold WNS, SS, ``shift``             -8.3 ps             +27.0 ps
Clock pin slew, sign-off            71.4 ps             38.0 ps
Port buffers                        16 missing          all present
Router violations, overflow         0, 0                0, 0
Placed cells, cell area             16,172, 2,074 um2   15,172, 2,025 um2
Hold buffers, own count             4,370               3,065
Power, IR drop                      70.0 mW, 1.11%      108.0 mW, 1.75%
Clock slew, own check, SS / FF      161.1 / 174.9 ps    51.6 / 49.6 ps
Clock balance, own report, SS / FF  22.1 / 7.9 ps       12.3 / 22.3 ps
Flat setup, ``func`` SS             -123.5 ps           +64.0 ps
Flat hold, ``func`` SS / FF         +26.2 / +1.6 ps     +29.5 / +3.9 ps
Flat hold, ``shift`` SS / FF        not run             +29.5 / +3.9 ps
==================================  ==================  ==================

The power now counts each partition at the 12.88 mW of its own run, which
includes the 4.8 mW added for the specification's macro read current, and
the IR drop rose with it to 1.75% against the top's 2%. The hold buffers by
class are 543 on port inputs, 1,336 on scan inputs and 1,186 others.

The flat run in ``shift`` first read -86.6 ps of hold at FF, on paths from
the AXI registers into the core domain. In that mode ``test_mode`` holds the
AXI clock gate open, and OpenSTA passes no edge through a gate whose enable
is held, so the AXI clock defined on the gate output started there with no
latency. The flat script now gives it the clock's arrival at the gate input
plus the gate's delay as source latency (109.7 to 121.2 ps at FF, 169.5 to
187.4 ps at SS), and both shift runs pass.

4 Open
======

FF hold is +3.9 ps at the top and in the flat run, on paths inside the
spine. The top's own hold buffers are 3,065, most of them on scan inputs,
and the chain order at the top was not regrouped by leaf as in the
partition. The TT view of the partition is read by no own check.
