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
The routed rows give the sign-off command's slacks with extracted parasitics
where it ran (both partition routes), and the flow's own figures otherwise.
Runs of both levels give the top's figures.
The SRAM has a typical timing view only, so every figure that crosses a
bank is an estimate. Overflow is global-route overflow and DRC is the router's count,
both blank until those stages have run. Area is the standard-cell area with
taps, without macros.

==========================  ===========  ==========  ========  ==========  ========  =====  ==========  =======
Run                         Stage        WNS (ps)    TNS (ps)  Hold (ps)   Overflow  DRC    Area (um2)  Commit
==========================  ===========  ==========  ========  ==========  ========  =====  ==========  =======
partition_place_first       placement    +208.3      0         -16.5                        2,239       52d9c12
top_place_first             placement    +132.9      0         +13.5                        1,957       755a195
partition_cts_bank_gates    clock tree   +55.9       0         +10.0                                    168b473
partition_route_first       GDS          +47.9       0         -6.7        0         0      2,385       168b473
partition_route_second      GDS          +18.0       0         +6.6        0         0      2,406       437b4d6
top_place_scan              placement    +167        0         +13.1                                    e27392b
top_route_first             GDS          -78.3       -78.3     -11.3       0         0      2,041       6a32bf8
partition_route_third       GDS          +37.6       0         +1.6        0         0      2,358       f83a9e8
top_route_second            GDS          +72.7       0         +5.9        0         0      2,027       8c34166
partition_cts_slew_trials   detail rte   +62.9       0         +2.4                   0                  f83a9e8
top_route_third             GDS          +5.0        0         +7.0        0         0      2,074       509ec10
partition_route_fourth      GDS          +111.6      0         +6.8        0         0      2,269       e894b70
partition_route_fifth       GDS          +113.3      0         +3.4        0         0      2,226       c3387c3
partition_route_sixth       GDS          +116.4      0         +6.2        0         0      2,227       6adfa43
top_route_fourth            GDS          +104.8      0         +3.9        0         0      2,025       6adfa43
top_eco_trial               ECO          +18.2       0         +7.0                  0                  818a12b
clean_run_first             both levels  +104.8      0         +3.9        0         0      2,025       9ee4568
clean_run_second            both levels  +32.6       0         +7.3        0         0      2,099       a832981
release_run                 both levels  +32.6       0         +7.3        0         0      2,099       128f628
release_1_1                 both levels  +43.5       0         +10.3       0         0      2,101       dbfe21d
partition_view_trace        both levels  +43.7       0         +7.7        0         0      2,117       bec9c92
release_1_2                 both levels  +78.6       0         +8.7        0         0      2,110       921ddef
partition_hold_eco          both levels  +41.9       0         +5.0        0         0      2,084       469a1ec
release_1_3                 both levels  +47.1       0         +4.6        0         0      2,074       522f4f1
==========================  ===========  ==========  ========  ==========  ========  =====  ==========  =======

2 Records
=========

One short record of each run stands beside this table, named after the run.
