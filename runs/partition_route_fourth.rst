..
   ============================================================================
   partition_route_fourth.rst  Fourth routed partition, tree and hold budget
   ============================================================================

==============================================
Partition, fourth route: tree and input hold
==============================================

1 Run
=====

``make part-final part-abstract`` ran with 8 threads from 15:15 to 15:44 on
the flow of e894b70, and the sign-off command ran in full into
``build/signoff/part4``. The tree settings were first tried on the placed
database of the third route in scratch work areas, one tree stage of about
70 s each, and judged by their hold buffers and the estimated clock slew.

2 Causes and fixes
==================

The hold buffers of the third route's final database were counted by the
class of their endpoint with ``scripts/hold_classes.tcl``. A buffer counts as
a port input when an input port drives it through buffers only, and the
classes are given in the following table.

=============  =================  ================  ===============
Class          Third route final  Fourth, at tree   Fourth, final
=============  =================  ================  ===============
Port input     1,340              495               505
Scan input     490                234               286
SRAM input     140                45                45
Output         32                 60                60
Other          316                143               156
Total          2,318              977               1,052
=============  =================  ================  ===============

Port inputs were the largest class. The path of one of them at FF, after
the tree of a trial, shows why:

::

   135.0  135.0   clock network delay (propagated)
   -14.0  121.0 v input external delay
    11.2  134.2 v hold5049/Y (BUFx2_ASAP7_75t_L)
    14.1  148.3 v hold3797/Y (BUFx2_ASAP7_75t_L)
    13.6  161.9 v input157/Y (BUFx2_ASAP7_75t_L)
     9.7  171.6 v hold3798/Y (BUFx2_ASAP7_75t_L)
   142.0  142.0   clock network delay (propagated)   [capture]

The input arrives 14 ps before the mean register arrival, and every input
bit then needs about 35 ps of delay in each of the eight copies. On the
third top route the top delivered every stream input no earlier than
-5.6 ps at FF and -4.8 ps at SS, unpadded, and most groups later than
+20 ps. The stream-input minimum became +20 ps, so that the top pads its few
short paths once. The port-input class fell from 1,428 to 495 buffers at
the tree. The rest comes from the port registers' clock, 22 to 28 ps after
the mean at FF, which the fifth route addresses.

The clock slew misses came from the tree builder's obstruction-aware mode,
which put the upper levels into two channels and drove leaf buffers on nets
of 70 to 127 um (partition_cts_slew_trials). The flow now builds the tree
without it, with ``BUFx12`` leaves, repeats clock nets longer than 50 um,
and gives each bank gate an ``ICGx8DC`` behind a buffer of its own. The
trials fed that buffer from the leaf's own input net, one level up and two
levels up. Two levels up gave the fewest hold buffers (977 against 1,994 at
the leaf), since the macros are then clocked ahead of their launching flops.

3 Result
========

The figures are given in the following table, from the sign-off command
unless marked otherwise.

==============================  ==================  ==================
Figure                          Third route         Fourth route
==============================  ==================  ==================
Setup WNS, SS                   +37.6 ps            +111.6 ps
Hold WNS, FF, ``func``          +1.6 ps             +6.8 ps
Hold WNS, FF, ``shift``         pass                -12.6 ps
Placed cells, cell area         17,937, 2,358 um2   16,845, 2,269 um2
Hold buffers, own count         2,318               1,052
Power, IR drop                  8.14 mW, 0.76%      12.80 mW, 0.66%
Macro power                     2.48 mW             7.28 mW
Clock slew, own check, SS / FF  110.6 / 119.3 ps    45.2 / 38.1 ps
Utilization, own check          59.1%               57.0%
==============================  ==================  ==================

The macro power now carries the specification's 1.2 mW per read at the
four table reads of a cycle, 4.8 mW added to the kit view's 2.48 mW, so the
IR figure rests on at least that current. The drop is lower than the third
route's although the power is higher, and the cause was not looked into.

4 Open
======

The verdict is ``SIGNOFF FAIL``. Hold in ``shift`` misses by 12.6 ps at FF
on 200 stream inputs, because the shift constraints still gave those inputs
a minimum of 0. The DRC deck reports two ``V1.S.2`` markers at (118.04,
44.45) and (131.11, 44.45), which no stock block has. Utilization is one
point over its limit. The top was not run on this partition.
