..
   ============================================================================
   index.rst  Table of the flow runs
   ============================================================================

======================
Chubut-DM Flow Runs
======================

1 Runs
======

Every run that decided something is listed in the following table, newest
last. Slacks are at SS for setup and at FF for hold, from the flow's own
reports, with ideal clocks and estimated wires until the clock tree is built.
The SRAM has a typical timing view only, so every figure is an estimate until
sign-off. Overflow is global-route overflow and DRC is the router's count,
both blank until those stages have run. Area is the standard-cell area with
taps, without macros.

========================  ===========  ==========  ========  ==========  ========  =====  ==========  =======
Run                       Stage        WNS (ps)    TNS (ps)  Hold (ps)   Overflow  DRC    Area (um2)  Commit
========================  ===========  ==========  ========  ==========  ========  =====  ==========  =======
partition_place_first     placement    +208.3      0         -16.5                        2,239       52d9c12
top_place_first           placement    +132.9      0         +13.5                        1,957       755a195
========================  ===========  ==========  ========  ==========  ========  =====  ==========  =======

2 Records
=========

One short record of each run stands beside this table, named after the run.
