..
   ============================================================================
   clean_run_first.rst  First make signoff from a clean checkout
   ============================================================================

=======================================
First run from a clean checkout
=======================================

1 Run
=====

``make signoff`` ran in a fresh clone of 9ee4568 with an empty build folder,
from 20:51 to 23:10 (2 h 20 min, 16.5 GB at most), with 8 threads for the
partition and 10 for the top. It built both levels from the RTL, wrote the
partition's views, ran the top's ECO stage, the sign-off command on each
level and the own checks. The make exit status was 0.

2 Result
========

Both levels gave SIGNOFF PASS and every own check passed, as listed in the
following table. The ``lock`` check was not applicable in the clone, which
has no locked set beside it, and passes in the working checkout on the same
limits files.

========================  =================================================================
Step                      Result
========================  =================================================================
Partition sign-off        SIGNOFF PASS, 28 checks, ``record`` 19 of 19
Top sign-off              SIGNOFF PASS, 29 checks, ``record`` 20 of 20
Top ECO stage             Nothing to repair, the routed top copied
Reset, netlists           0 failures
SLVT share                5.82% (partition 5.59%, top 7.74%)
Clock slew                46.1 ps partition, 51.6 / 49.6 ps top (SS / FF)
Flat timing               func setup +64.0 ps, hold +29.5 / +3.9 ps; shift hold the same
Scan shift                16 of 16 chains, longest 1,321 flops
Port budgets              0 differences
Partition floorplan       7 checks passed
Transit                   32 paths within 5 cycles
Clock balance             12.3 ps at SS, 22.3 ps at FF
========================  =================================================================

The run reproduced partition_route_sixth and top_route_fourth exactly: the
routed databases (``5_route.odb``), the final netlists and the partition's
views have the same checksums as those of the two runs, and every sign-off
figure is the recorded one.

3 Found after the run
=====================

The flat timing script of this commit did not read transition limits. Read
on the same databases, flat timing at SS gives 869 pins over the kit's
320 ps, up to 959 ps at ``u_part_w4/input155/A`` behind the ``idx_data[3]``
pin. The top's wires into the partition pins had no limit, since the
partition abstract gives its pins none, so neither the top's repair nor its
sign-off judged them. With the limit set on the design in the top SDC, the
top's sign-off reads 865 pins over at SS, 679 at TT and 600 at FF on this
database. The fix and its run are in clean_run_second. This run is
therefore not the release.
