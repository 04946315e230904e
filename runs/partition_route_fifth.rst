..
   ============================================================================
   partition_route_fifth.rst  Fifth routed partition, port clocks and chains
   ============================================================================

===================================================
Partition, fifth route: port clocks and scan order
===================================================

1 Run
=====

``make part-final part-abstract`` ran with 8 threads from 15:54 to 16:18 on
the flow of c3387c3, and the sign-off command ran in full into
``build/signoff/part5``. Each change was first tried on the placed database
in a scratch work area, one tree stage each.

2 Causes and fixes
==================

After the fourth route the port inputs were still the largest hold class.
Their registers were clocked 22 to 28 ps after the mean arrival at FF:

::

   136.1  136.1   clock network delay (propagated)      [reference]
    20.0  156.1 v input external delay
   164.3  164.3   clock network delay (propagated)      u_port.idx_data_q[3]

The registers behind the input ports now take buffers of their own, fed one
tree level above their leaf buffer (217 registers on 39 buffers). That cut
the port-input class from 495 to 73 at the tree, and raised the scan-input
class from 234 to 355, since the chain steps from those registers into the
next flop now launch early.

The chains had been ordered by location before the tree, so that they
changed leaf buffer 1,010 times in two chains, and each step from an early
to a late leaf needs hold delay on its SI pin. After the tree each chain now
takes its flops leaf by leaf, in the order in which its leaves first
appear, with 251 leaf changes (``flow/partition/scan_reorder.tcl``). A walk
of both chains on the trial database found 1,191 flops in each, ending on
their output gates, as before.

The shift constraints had kept a minimum of 0 on the stream inputs, which
failed hold in shift by 12.6 ps once func moved to +20 ps. Both modes now
give the stream inputs +20 ps, since the top drives the same paths in both.

3 Result
========

The figures are given in the following table, from the sign-off command
unless marked otherwise.

==============================  ==================  ==================
Figure                          Fourth route        Fifth route
==============================  ==================  ==================
Setup WNS, SS                   +111.6 ps           +113.3 ps
Hold WNS, FF, ``func``          +6.8 ps             +3.4 ps
Hold WNS, FF, ``shift``         -12.6 ps            +3.4 ps
Placed cells, cell area         16,845, 2,269 um2   16,208, 2,226 um2
Hold buffers, own count         1,052               470
Power, IR drop                  12.80 mW, 0.66%     12.88 mW, 0.66%
Clock slew, own check, SS / FF  45.2 / 38.1 ps      45.6 / 45.5 ps
Utilization, own check          57.0%               56.0%
==============================  ==================  ==================

The hold buffers by class on the final database were 73 port inputs, 111
scan inputs, 63 SRAM inputs, 31 outputs and 192 others. Utilization is at
its limit of 54% plus 2 points, which the check passes.

4 Open
======

The verdict is ``SIGNOFF FAIL`` on two checks. The DRC deck reports the same
two ``V1.S.2`` markers as on the fourth route, at (118.04, 44.45) and
(131.11, 44.45). Both lie where a bank gate's buffer was stacked on its
``ICGx8DC`` gate, and the buffers are now placed beside the gates. The
``record`` check compares the figures with those recorded for the third
route, and is brought up to date once a route passes. The worst FF hold path
(+3.4 ps) runs between two leaf buffers 23 ps apart, below the 5 ps that the
review asks the partition to keep for flat timing. The top was not run on
this partition.
