..
   ============================================================================
   partition_cts_bank_gates.rst  Partition clock tree with the bank gates
   ============================================================================

==========================================
Partition, clock tree and bank clock gates
==========================================

1 Run
=====

The partition was built through the clock tree twice with 8 threads, first
with the tree builder's own handling of the 16 bank clock gates and then with
the gates hung on the register tree (``make part-final``, scripts of commit
168b473). Both trees were built with clock wires estimated on M5, with the
scan chains stitched and the SDC read again after the tree. The first run
was stopped in detailed routing once its tree had been measured.

2 Cause
=======

The tree builder takes a clock gate that drives a bank for a macro sink. It
built a tree of its own for the 16 gates and then balanced the register tree
to it with dummy loads, which raised the flops' latency by about 90 ps:

::

   [INFO CTS-0011]  Clock net "clk" for macros has 16 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 2382 sinks.
   [INFO CTS-0207]  Dummy loads inserted 106

The RTL instantiates ``ICGx1`` in the bank gate, and it takes 150 ps at SS to
drive the 25 fF of a bank clock pin. In a scratch session with the gates
moved unchanged onto leaf nets, each bank was clocked 150 ps after the flops
around it, and the worst hold miss before repair was a table write data
register into ``wd_in`` of a bank (-112.6 ps).

3 Fix
=====

``flow/partition/pre_cts.tcl`` sizes each gate to ``ICGx4`` and takes its
clock pin off the clock net before the tree is built.
``flow/partition/post_cts.tcl`` connects it to the input net of the leaf
buffer nearest to it, so that the gate's own delay stands in for the leaf
buffer, and then reads the SDC again and repairs timing. The equivalence
check allows the change of size.

4 Result
========

The latencies below are the midpoint of early and late arrival of the rising
edge, as the port budgets count it, with estimated wires, after the tree and
before repair. The last three rows are the repair that followed.

====================================  ================  ================
Figure                                Gates on the      Gates on the
                                      macro tree        register tree
====================================  ================  ================
Flops at SS, min, mean, max (ps)      299, 320, 344     209, 228, 250
Flops at FF, min, mean, max (ps)      183, 203, 226     130, 148, 171
Bank clock pins at SS, mean (ps)      342               251
Bank clock pins at FF, mean (ps)      199               155
Hold WNS before repair (ps)           -80.3             -68.7
Hold endpoints repaired               829               782
Hold buffers inserted                 2,294             2,043
Setup WNS after repair (ps)           +35.7             +55.9
====================================  ================  ================

The misses before repair fall into five groups on the second tree, counted
at a slack below 0: 223 partition input registers (minimum input delay of
-14 ps), 117 bank write pins (the bank's hold time of 50 ps at every
corner), 46 chain links from ``QN`` to ``SI``, 13 outputs (minimum output
delay of -50 ps) and 11 other paths. The first two groups follow from the
port budgets and the bank model and take most of the hold buffers.

5 Unchecked
===========

These figures rest on estimated wires and on the bank's typical-only timing
view. The routed figures are in the clock report of the routed run. Clock
routing was not restricted to M5 and M6; only the estimate uses M5.
