..
   ============================================================================
   checks.rst  Own sign-off scripts of Chubut-DM
   ============================================================================

================================
Chubut-DM Own Sign-off Checks
================================

1 Design
========

Chubut-DM is signed off by the sign-off command at each level and by six
scripts of the project, with a seventh for the top's timing model, which measure what the command does not: the control
outputs around every reset in a four-state simulation, the SLVT share, the
slew on the clock tree at both corners, timing across both levels with every
partition copy, the scan chains, and the agreement of the partition port
budgets between the partition SDC, its sign-off configuration and the
specification. Each script reads the databases or
netlists that the flow leaves, prints one result line with its figure
(``FIGURE name value``) and exits with a non-zero status when it fails. A
script that cannot run, because a file is missing, a tool stops or its output
cannot be read, fails in the same way and prints ``did not run``.

The scripts are listed in the following table. Their make targets are in
``scripts/Makefile.checks``.

===============  ============================  ==========================  ===============
Check            Script                        Target                      Tool
===============  ============================  ==========================  ===============
Reset            ``reset_xcheck.sh`` with      ``reset-xcheck``,           Icarus Verilog
                 ``reset_xcheck_tb.sv``        ``reset-xcheck-netlist``
SLVT share       ``slvt_share.tcl``            ``slvt-share``              OpenROAD
Clock slew       ``clock_slew.tcl``            ``clock-slew``              OpenROAD
Flat timing      ``flat_timing.tcl``           ``flat-timing``             OpenSTA
Timing model     ``lib_compare.tcl``           ``lib-compare``             OpenSTA
Partition view   ``part_compare.tcl``          ``part-compare``            OpenSTA
Scan shift       ``scan_shift.py``             ``scan-shift``              Python, Icarus
Port budgets     ``budget_check.py``           ``budget-check``            Python
Clock balance    ``clock_report.tcl`` (top)    ``top-clock-report``        OpenROAD
===============  ============================  ==========================  ===============

``make checks`` runs every check but the two view comparisons on the final
databases (``6_final.odb`` and ``6_final.spef`` of both levels); ``make
handoff`` runs ``lib-compare``, and ``part-compare`` runs on its own. ``make checks CHECKS_STAGE=3_place`` runs
the same scripts on the placed databases, whose figures are not sign-off
figures. Netlists are written from the same databases by OpenROAD, without
fill, decap and tap cells, into ``build/checks/netlists``. ``make checks-bad``
runs each check on its bad input (Section 7).

The clock balance check measures each partition's registers, at its ``clk``
pin's arrival plus the midpoint of the view's clock tree arcs, against the
mean of the hub registers, one session a corner, and fails when either
corner is over 30 ps. ``make signoff`` runs it on the ECO stage's final top
(``TOP_CLOCK_STAGE=6_final TOP_CLOCK_VARIANT=eco``). The ECO stage's own
balance report on the same top fails the stage in the same way.

2 Four-state reset check
========================

2.1 Method
----------

The testbench drives ``chubut_dm`` through its ports only, so the same bench
runs on the RTL of ``rtl/files.f`` and on the final netlists of both levels.
On the RTL it uses the SRAM model and a latch model of the clock gate cell
``ICGx1_ASAP7_75t_L`` from ``tb/models``. On the netlists it uses the kit's
cell models where they lie in the flow's platform folder. The kit has models
of RVT cells only, so the simulated copy of each netlist has its LVT and SLVT
cell names changed to the RVT names, which have the same functions. Icarus
13 or newer is needed for the kit's flop models, because Icarus 12 leaves the
delayed clock of their timing checks undriven, so the flops never switch. The
scripts fail on that warning of the build. Every register and memory word
starts at X.

``clk`` runs at 1.25 ns and ``axi_clk_en`` toggles a quarter period after
every ``clk`` edge, so ``axi_clk`` rises on every other edge. Every valid
input is 0, every ready input is 1, data and addresses are 0, and
``scan_en`` and ``test_mode`` are 0. The resets are applied in the order of
the following table, each at the minimum length of the interface
specification, Section 5.2, with 40 ``clk`` cycles between them.

=====================  ==============  ==============================
Phase                  ``core_rst_n``  ``axi_rst_n``
=====================  ==============  ==============================
Power-up               2 ``clk``       4 ``clk`` (2 ``axi_clk``)
Core reset alone       2 ``clk``       released
AXI reset alone        released        4 ``clk`` (2 ``axi_clk``)
Both resets            2 ``clk``       4 ``clk`` (2 ``axi_clk``)
=====================  ==============  ==============================

Power-up takes both resets, because a domain that has never been reset holds
X, and the core domain reads the register file's ENABLE. Four runs place the
assertion 400 ps or 1,100 ps after a ``clk`` edge, and before an ``axi_clk``
edge or before a ``clk`` edge without one.

2.2 Checked outputs
-------------------

The outputs are sampled at every falling edge of ``clk``. From the first edge
of a domain's own clock at which its reset port is low, every output of that
domain must be 0 or 1 until the end of the run. Its gated outputs must read 0
from that edge until the gates may open, which is the fifth ``clk`` edge
(core) or the fourth ``axi_clk`` edge (AXI) after the release. These are the
two edges of the synchronizer followed by the edges of the interface
specification, Section 5.2. The outputs are listed in the following table.

==========  ===================================================================  ==================
Domain      Outputs that must be known                                           Read 0 while gated
==========  ===================================================================  ==================
Core        ``pl_in_ready``, ``pl_out_valid``, ``amp_out_valid``,                all but
            ``amp_in_ready``, ``scan_out[15:0]``                                 ``scan_out``
AXI         ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,               all but
            ``s_axi_bresp``, ``s_axi_arready``, ``s_axi_rvalid``,                ``s_axi_bresp``,
            ``s_axi_rresp``                                                      ``s_axi_rresp``
==========  ===================================================================  ==================

A run fails on any unknown or ungated sample, on any error or assertion
message of the design or the simulator, and when it ends without its result
line. The script prints each failing output with its count and first
failure, and ``FIGURE reset_xcheck_failures`` is the number of failing
samples over the four runs.

3 SLVT share
============

The script reads the partition and top databases of any stage and counts the
cells whose master name ends in ``_SL`` among the standard cells of each.
Fill (``FILLER*``), decap (``DECAP*``) and tap (``TAPCELL*``) cells are left
out, and so are the SRAM macros and the partition copies at the top. Tie cells
are counted. The whole design is the top plus the partition once for every
copy that the top database holds.

The limit is the specification's SLVT share of 32% of cells, applied to each
level and to the whole design. The check fails above it, and when either
database is missing, since the whole design then has no figure.
``FIGURE slvt_share_pct`` is the whole-design share, and each level's share
is printed as well.

4 Clock slew
============

The script runs once for every level, mode (``func``, ``shift``) and corner
(slow, fast), eight OpenROAD sessions in all, each with one corner's Liberty
files: the kit's SS or FF libraries, the SRAM's typical view and, at the top,
the partition's view of that corner. It reads the database, the mode's SDC of
that level and the level's extracted parasitics, and propagates the clocks.
The clock tree is every net of the clock network that OpenSTA finds, and
every pin on those nets is read: buffer and inverter pins, clock gate pins,
register and SRAM clock pins and, at the top, the clock pins of the
partition copies. The figure is the worst slew of a rising or falling
transition in the late (max) analysis.

The limit is the SDC's ``set_max_transition -clock_path``. Neither level's
SDC sets one, so the kit's clock pin slew of 60 ps stands in, which the
sign-off command applies at the typical corner. The check fails where any
clock pin is over the limit, when no buffer or inverter drives a clock net
(no tree has been built), and when the SPEF is missing. Without a SPEF the
slews are estimated from placement and printed, but the check fails. Each
session prints ``FIGURE clock_slew_LEVEL_MODE_CORNER_ps``.

5 Flat timing
=============

One OpenSTA session runs for each mode (``func``, ``shift``) and corner, four
in all, on netlists written once for the four runs. Each reads the kit's
Liberty files of its corner with the SRAM's typical view, the partition
netlist, then the top netlist, and links ``chubut_dm``. It reads the top's
SPEF and the partition's SPEF once for every copy (``read_spef -path
u_part_w1`` and so on), the top's SDC of that mode, and propagates every
clock. In ``shift`` ``test_mode`` holds the AXI clock gate's test enable at
1, and OpenSTA passes no clock edge through a gate whose enable is held, so
that enable alone is set to 0 for timing and the edge passes with the
gate's own delay, as in ``func`` (``scripts/axi_clock_latency.tcl``). Until
release 1.1 the AXI clock was given a source latency of the clock's arrival
at the gate plus the gate's delay instead, which read 33 ps short of the
propagated arrival at SS (release_1_1, Section 3). The SRAM copies get the 10% derate of the partition's own
constraints, because the SRAM has a typical view only. The slow corner is
checked for setup and hold, the fast corner for hold.

Every path is classed by where it starts and ends. A path runs into a copy
when it starts outside the copy and ends inside it, and out of a copy when
it starts inside and ends outside. It is internal when both ends lie in one
copy, or both at the top outside every copy. A path from one copy to
another counts as out of the first and into the second. Startpoints are the
clock pins of registers and SRAM macros and the input ports. The worst
setup slack (slow corner only) and hold slack of each class is reported for
every copy and once for the top, with its startpoint and endpoint, and the
full path of every failing class is written to
``build/checks/flat_timing/MODE-CORNER.rpt``. ``make flat-timing`` joins the
four runs into ``build/checks/flat_timing/boundary.txt``, one row for each
instance, direction, corner and mode.

The specification's limit is that no path in any of the eight copies has
negative setup or hold slack in either mode, with one partition variant.
The check fails on any negative slack, when the top does not hold eight
copies, when either SPEF is missing, when a class has no path, when the
worst class differs from the worst endpoint, and when a run ends without
its verdict or leaves fewer than 25 rows in the boundary table. The figures
are ``FIGURE flat_CHECK_wns_MODE_CORNER_ps`` and
``FIGURE flat_CHECK_tns_MODE_CORNER_ps`` for the design and
``FIGURE flat_CHECK_DIRECTION_MODE_CORNER_INSTANCE_ps`` for each row.

Each run also counts the pins over their transition or load limit, from the
kit's Liberty and the top SDC, and fails on any. Only the flat run sees the
first cell behind each partition pin, since the partition abstract gives
its pins no limit. The pins are listed in
``build/checks/flat_timing/MODE-CORNER_limits.rpt``, and the figures are
``FIGURE flat_max_slew_violations_MODE_CORNER`` and
``FIGURE flat_max_capacitance_violations_MODE_CORNER``.

5.2 Top timing model
--------------------

``make lib-compare`` (``scripts/lib_compare.tcl``) compares the top's
Liberty view with flat timing over both levels, in ``func`` and ``shift`` at
SS and FF, four runs of two sessions each. The flat session loads the design
as in Section 5, and the second loads the view in a wrapper with a port of
the same name for every pin. Both read the top SDC of the mode without
drivers, with ``scan_en`` free, and with every port delay at 0 ps, because
the view's arcs count from the clock pin and the SDC's delays from the mean
register arrival. The SDC's derates stay on both sides, so the view is
compared on the convention of the integration notes, Section 6: the reader
derates the view's delay arcs by 5%, and its check arcs carry the block's
derate. Clock reconvergence credit is off on both sides, since a port path
shares no clock path with the block and OpenSTA would still credit the AXI
ports with the path up to the AXI clock gate on the flat side.

In ``func`` the AXI ports count from ``axi_clk`` on the flat side, with its
source latency up to the gate left out (``-source_latency_included``),
since the chip's AXI clock edges lie on ``clk``'s at the clock port. On the
view's side, which has no AXI clock, they count from ``clk`` with the
multicycle paths of the integration notes, Section 6 (setup 2, hold 1),
which the check thereby tests. In ``shift`` only the scan ports are
compared, and the AXI clock gate's test enable is set to 0 for timing on the
flat side, so that the clock edge passes the gate as in ``func``
(``scripts/axi_clock_latency.tcl``).

The worst setup and hold slack of every port are compared, and the check
fails on a difference of more than 5 ps, on a port with an arc on one side
only, and on a missing file or an unread line. A port that the view gives no
arc must say why in the view (a ``/* no arc: ... */`` line in its pin group),
must have no ``timing`` group there and must have a path on the flat side;
the report names it with its reason and its flat slack. Held and open ports
are listed as not timed. The tables are written to
``build/checks/lib_compare/MODE_CORNER_table.txt`` and copied into the
hand-off. The view comes from ``make handoff``, which runs this check after
the views and stops when it fails, so the check is not in ``make checks``.
``make lib-compare-bad`` must fail on two bad views (Section 7).

5.3 Partition timing view
-------------------------

``make part-compare`` (``scripts/part_compare.tcl``) compares the
partition's Liberty view where the top's sign-off uses it: at every pin of
the eight copies, in ``func`` and ``shift`` at SS and FF. The flat session
loads the design as in Section 5. The second loads the top netlist with the
copies as view cells, as the sign-off command does. Both read the top SDC of
the mode with ideal clocks while it is read, so that port delays count from
the clock edge on both sides, and then propagate the clocks. The flat side
gives the SRAM copies their doubled derate, and in ``shift`` both sides pass
the AXI clock through its gate as in Section 5.2.

At each pin the worst setup and hold slack of the paths through it are
compared. On the flat side a pin of a copy is hierarchical and has no slack
of its own, so the worst is taken over the leaf loads behind it: inside the
copy for an input, outside it (ports included) for an output. OpenSTA's
slack at a pin that is no endpoint counts the largest reconvergence credit
of any path through it rather than the path's own, which read up to 46 ps
apart from the worst path through the pin, so the credit is off on both
sides. That also drops the credit that the flat side gives a path leaving a
copy and coming back into it, which no view can give. A pin that the mode
holds is not timed; an output that the mode holds flat (``scan_out`` in
``func``) keeps its clock arc in the view, which cannot know the mode, and
is listed as such. The check fails on a difference of more than 5 ps, on a
path on one side only, on a pin classed differently by the two sides and on
a missing file or unread line. The tables are written to
``build/checks/part_compare/MODE_CORNER_table.txt``. ``make
part-compare-bad`` must fail on a bad view (Section 7).

5.1 Port budgets
----------------

``make budget-check`` (``scripts/budget_check.py``) reads the modes and
their SDCs from the partition's sign-off configuration. From each SDC it
reads the ``set_input_delay`` and ``set_output_delay`` of every port group.
Each group is compared with the configuration entry that names its ports,
or else the ``*`` entry, and with the row of the specification's partition
ports table that names them. A budget in percent is taken of the delays'
clock period. The check fails where a minimum or maximum differs, where a
group has no budget, where an entry or row matches no group, and where a
port delay cannot be read. ``FIGURE budget_mismatches`` is the number of
differences.

6 Scan shift
============

6.1 Chain trace
---------------

The script reads the top and partition netlists and follows chain *i* from
the port ``scan_in[i]``. From each net it passes through buffers, inverters,
lockup latches and two-input AND gates whose other input is ``scan_en``
(the gate that holds a partition's ``scan_out`` low in operation) to the
next scan element: the SI pin of a scan flop, whose
QN net it follows next, or the ``scan_in`` pin of a partition copy, which it
leaves at the ``scan_out`` pin that the partition's own chain reaches. The
chain must end at ``scan_out[i]``. ASAP7's scan flops (``SDFHx*``) have a QN
output only, so the chain inverts at every flop, and the script counts the
inversions of every flop and inverter.

A port register's output net also reaches its port, so a net that reaches
a scan element is followed to it and its ports are passed by. An output port
ends the chain only where the net reaches no scan element, and a
``scan_out`` port is then taken before any other. The trace fails where a
net reaches no scan element and no output (a broken chain), more than one
scan element (a fork), a flop that it has already passed (a loop), or, at
the end, an output other than ``scan_out[i]``, and when a chain holds no
flop. It also fails when any scan flop of
the design, counted in every partition copy, lies on none of the 16 chains.

6.2 Shift simulation
--------------------

Every traced chain is then simulated in Icarus Verilog with the kit's cell
models, renamed to RVT as in Section 2.1. ``scan_en`` and ``test_mode`` are
1, both resets are high, ``clk`` runs at 10 ns and every other input is 0.
Each chain gets its own random pattern of its longest chain's length plus 64
bits. Before every edge *n* at or after the chain's length *L*,
``scan_out[i]`` must equal the bit driven before edge *n* - *L*, inverted when
the chain inverts an odd number of times. ``FIGURE scan_chains_passing`` is
the number of chains that were traced and delivered their pattern, and the
check passes only at 16.

7 Bad inputs
============

Each check has been seen to fail on a bad input of its own, in
``tests/cases``. The targets of the following table exit with status 0 only
when the check failed for the planted fault.

=============  ==================================  ===============================  ============================  ======================
Check          Bad input                           Planted fault                    Failure that must be printed  Target
=============  ==================================  ===============================  ============================  ======================
Reset          ``reset_xcheck_valid_reset.patch``  The ``pl_out_valid`` register    ``pl_out_valid`` unknown      ``reset-xcheck-bad``
                                                   has no reset
SLVT share     ``slvt_swapped_cells.tcl``          Every second LVT cell of the     Partition share over 32%      ``slvt-share-bad``
                                                   partition swapped to SLVT
Clock slew     ``clock_slew_tight.sdc``            A 5 ps clock-path transition     Clock pins over 5.0 ps        ``clock-slew-bad``
                                                   limit
Flat timing    ``flat_timing_uncertainty.sdc``     100 ns of setup uncertainty      Setup WNS and 25 boundary     ``flat-timing-bad``
                                                                                    setup slacks below -90 ns
Flat limits    ``flat_timing_slew.sdc``            A 20 ps transition limit on the  Over 1,000 transitions        ``flat-timing-limits-bad``
                                                   design                           missed
Timing model   ``lib_compare_shifted_arc.tcl``     ``clk`` to ``pl_out_valid``      ``pl_out_valid`` setup moved  ``lib-compare-bad``
                                                   100 ps later in a copy of the    by more than 100 ps
                                                   SS view
Timing model   ``lib_compare_late_hold.tcl``       Every early table of the SS      ``pl_out_data[*]`` hold       ``lib-compare-bad``
                                                   view given the late table's      optimistic by more than
                                                   values                           10 ps
Partition      ``lib_compare_late_hold.tcl``       The same, in a copy of the       ``seq_data[*]`` hold          ``part-compare-bad``
view                                               partition's FF view              optimistic by more than
                                                                                    10 ps
Scan shift     ``scan_broken_chain.v``             16 chains through eight small    Chain 5 broken at             ``scan-shift-bad``
                                                   partitions, the first flop of    ``scan_in[5]``
                                                   chain 5 tied off
Port budgets   ``budget_wider_output.toml``        A 900 ps output maximum in the   ``func`` output maximum       ``budget-check-bad``
                                                   configuration                    differs
Clock balance  ``clock_balance_late_view.py``      Both clock tree arcs of the      FAIL at both corners, and     ``test-clock-balance``
                                                   partition views' ``clk`` 60 ps   the ECO's final balance
                                                   later                            step fails
=============  ==================================  ===============================  ============================  ======================

8 Results
=========

8.1 Placed databases
--------------------

The figures below come from one run of ``make reset-xcheck`` on the RTL and
of ``make checks CHECKS_STAGE=3_place`` and ``make checks-bad
CHECKS_STAGE=3_place`` on the placed databases of both levels, the partition
with 15,715 standard cells and the top with 11,265. Neither level has a clock
tree or extracted parasitics yet, and the scan chains are not stitched, so
only the SLVT share and the bad inputs give figures that can stand. The
results are given in the following table.

=============  ============================  ==============================================  ======
Check          Input                         Figure                                          Result
=============  ============================  ==============================================  ======
Reset          RTL                           32 failing samples, 8 in each run               FAIL
Reset          placed netlists               32 failing samples, 8 in each run               FAIL
SLVT share     placed databases              8.58% whole, 8.47% partition, 9.85% top         PASS
Clock slew     placed databases, estimated   9,446.6 ps partition, 232,395.0 ps top (slow)   FAIL
               wires, no tree
Flat timing    placed netlists, no SPEF,     setup WNS -9,160.3 ps (slow), hold WNS          FAIL
               no tree                       -5,540.3 ps (slow) and -2,733.6 ps (fast)
Scan shift     placed netlists               0 of 16 chains                                  FAIL
Bad inputs     Section 7                     5 of 5 checks failed as required                PASS
=============  ============================  ==============================================  ======

In every reset run, ``s_axi_bresp`` and ``s_axi_rresp`` are unknown in the
four samples after power-up from the AXI edge at which the gates close until
the edge at which the register file enters reset, two ``axi_clk`` edges
later. Both bits are unknown in the RTL, and bit 1 in the netlists, where
synthesis ties bit 0 to 0. Their valid outputs are 0 in those samples. No
other output is unknown or ungated in any phase.

The clock slew and flat timing figures are those of a clock port that drives
every register directly, and each check fails as it must for the missing
tree and parasitics. The SDCs of both levels set no
``set_max_transition -clock_path``, so the slew limit is 60 ps. In the scan
trace every ``scan_in[i]`` reaches its partition copy's ``scan_in`` pin,
which drives no scan flop, because every scan flop still shifts its own
output. All 21,125 scan flops of the design lie on no chain.

8.2 Final databases
-------------------

``make -k checks check-floorplan-part transit top-clock-report`` ran inside
``make signoff`` of release 1.1 (release_1_1), in a clean checkout of
dbfe21d, on its final databases with their SPEF. The partition's database
is that of release 1.0; the top was rebuilt from the partition's new views.
The view comparisons ran after it in the same checkout (``make handoff``,
which runs ``make lib-compare``, and ``make part-compare``). The results are
given in the following table.

====================  ==========================================================  ======
Check                 Figure                                                      Result
====================  ==========================================================  ======
Reset, netlists       0 failing samples after each reset alone and both together  PASS
SLVT share            5.77% overall, partition 5.59%, top 7.15%                   PASS
Clock slew            partition 46.1 ps at SS and FF, top 52.4 ps at SS and       PASS
                      50.9 ps at FF, in both modes, against 60 ps
Flat timing, func     setup +28.9 ps at SS, hold +30.6 ps at SS, +6.2 ps at FF    PASS
Flat timing, shift    hold +30.6 ps at SS, +6.2 ps at FF                          PASS
Flat limits           0 pins over their transition or load limit, every run       PASS
Scan shift            16 of 16 chains, longest 1,321 flops                        PASS
Port budgets          0 differences                                               PASS
Utilization           56.0% of the partition's rows, against 54% + 2 points       PASS
Top timing view       worst 2.0 ps at SS, 1.4 ps at FF in ``func``, 2.0 / 1.3 ps  PASS
                      in ``shift``
Partition timing      worst setup -37.4 / +28.2 ps, hold +30.2 / +15.7 ps (SS /   FAIL
view                  FF), both modes, at 8 of 58 pin groups (listed miss)
====================  ==========================================================  ======

The worst boundary rows of ``boundary.txt`` are given in the following
table. Every instance has one abstract and no variant.

=============  =========  ======  =====  =========  ========
Instance       Direction  Corner  Mode   Setup      Hold
=============  =========  ======  =====  =========  ========
every copy     internal   fast    both   ..         +6.2 ps
``u_part_w1``  in         fast    both   ..         +17.0 ps
``u_part_w3``  out        fast    shift  ..         +23.7 ps
top            internal   slow    func   +28.9 ps   +31.1 ps
``u_part_e1``  in         slow    func   +127.9 ps  +33.0 ps
=============  =========  ======  =====  =========  ========

The first flat run of the final databases of partition_route_sixth and
top_route_fourth passed timing (setup +64.0 ps, hold +3.9 ps at FF) but
read no limits. Read with the limits, it gave 869 transitions over 320 ps
(clean_run_first, Section 3), which the release run cleared.

The port delays in the flat run refer to the mean clock arrival over every
register of the flat design, the partition copies included, whereas the
sign-off command at the top counts only the top's own registers. The
partition's clock slews are read with the driving cell of its own SDC at the
``clk`` pin, not with the slew that the top's tree delivers there, which the
top's run reads at the clock pin of each copy.
