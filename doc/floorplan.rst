..
   ============================================================================
   floorplan.rst  Floorplan, power grid and clocking as built
   ============================================================================

========================================
Chubut-DM Floorplan and Clocking
========================================

1 Design
========

Chubut-DM is built in two levels. The partition ``dm_partition`` is a
rectangle of 193.86 x 92.34 um that holds 16 SRAM banks and two engine pairs,
with every signal pin on its west edge. The top ``chubut_dm`` is a die of
449.82 x 444.42 um with eight copies of the partition in two columns around a
vertical spine. The west copies are mirrored (MY), so the pin edge of every
copy faces the spine, and one abstract serves all eight. This document gives
the sizes, placements, pins, power grids and clocks that the flow scripts in
``flow/`` build, and the reasons for them. The plan behind them is the
specification, Sections 6 to 9.

The figures marked as measured come from the placement runs of both levels
(``make -f flow/Makefile.flow part-place top-place``) made with the scripts of
the commit that adds this document and the RTL of commit d726ba4. They are
placed figures with ideal clocks and estimated wires, and the SRAM timing
rests on its typical-only view, so they are estimates.

2 Partition
===========

2.1 Size
--------

The height is set by two banks stacked in each bank column, and the width by
the utilization limit of 54% of the area left by macros and halos. A halo of
2 um lies east and west of every bank and 1 um above and below it, and the
rows are cut to it, so the area left by macros and halos is the row area.
The derivation is given in the following table.

==========================================  ===========================
Item                                        Value
==========================================  ===========================
Bank (``fakeram_256x64``)                   16.72 x 42.00 um
Banks and their area                        16, 11,236 um2
Core margin on every side                   1.08 um (4 rows)
Lower banks, upper banks (y of origin)      1.104 um, 49.248 um
Channel between lower and upper banks       6.144 um
Die height                                  92.34 um (342 rows)
Boundary strip along the west edge          15.12 um
Engine pitch (two banks and logic column)   44.145 um
Logic column between the banks of one       10.68 um, 6.68 um of rows
engine
Die width                                   193.86 um
Row area                                    4,149 um2
Placed cell area, taps included (measured)  2,239 um2
Utilization (measured)                      54.0%
==========================================  ===========================

The logic columns span the full core height, so each micrometre added to
them adds about 360 um2 of rows. The width was set to the site grid step at
which the placed cell area reaches 54% of the rows. The trial synthesis gave
15,600 standard cells, fewer than the plan's estimate of 22,000, so the
partition is smaller than the plan's first estimate of 210 x 100 um.

2.2 Banks and engines
---------------------

Each engine sits between its four banks, two mirrored on its west side and
two unmirrored on its east side, so that the SRAM pins (all on the macro's
west edge in M4) face the engine logic. The banks of neighbouring engines
stand back to back. Matcher and dematcher of one pair are neighbours, and
pair 0 is nearest the pins. The columns are given in the following table,
with x measured from the die's west edge.

======  ==============================  ==============  ==============
Column  Engine                          Banks 0 and 1   Banks 2 and 3
                                        (MY, origin x)  (R0, origin x)
======  ==============================  ==============  ==============
1       ``g_engine[0]`` matcher         16.200 um       43.598 um
2       ``g_engine[0]`` dematcher       60.372 um       87.770 um
3       ``g_engine[1]`` matcher         104.490 um      131.888 um
4       ``g_engine[1]`` dematcher       148.662 um      176.060 um
======  ==============================  ==============  ==============

Banks 0 and 2 are the upper banks and banks 1 and 3 the lower ones. Bank
origins lie on the M4 track pitch (48 nm) in y, so every SRAM pin is on a
track. The placement script finds the banks by the master name and groups
them by the engine named in their hierarchical instance name, so it serves
one engine pair as well as two.

2.3 Pin order
-------------

All 329 signal pins are on M4 at the west edge, 0.24 um apart (five M4
tracks), centred on the edge between y = 6.828 um and y = 85.548 um. They are
grouped by stream, with the clock in line with the channel between the upper
and lower banks. The groups from north to south are given in the following
table, with the span of their pin centres. Within a group the ports follow
the listed order, and within a bus the most significant bit is northmost.

.. pin order table, generated by scripts/pin_order_table.tcl

====================  ===============================================  ====  =====  ================
Group                 Ports                                            Pins  Layer  y span (um)
====================  ===============================================  ====  =====  ================
``match_index``       ``idx_valid``, ``idx_engine``, ``idx_data``,     38    M4     85.548 to 76.668
                      ``idx_rptr``
``match_sequence``    ``seq_grant``, ``seq_grant_engine``,             49    M4     76.428 to 64.908
                      ``seq_valid``, ``seq_data``, ``seq_wptr``
``configuration``     ``cfg_root``, ``cfg_weight``, ``cfg_count``      70    M4     64.668 to 48.108
``clock_reset_scan``  ``rst_n``, ``scan_en``, ``test_mode``,           8     M4     47.868 to 46.188
                      ``scan_in``, ``clk``, ``scan_out``
``table_load``        ``tbl_valid``, ``tbl_addr``, ``tbl_data``        74    M4     45.948 to 28.428
``status``            ``stat_busy``, ``stat_error``                    3     M4     28.188 to 27.708
``dematch_sequence``  ``dseq_valid``, ``dseq_engine``, ``dseq_data``,  48    M4     27.468 to 16.188
                      ``dseq_rptr``
``dematch_index``     ``didx_grant``, ``didx_grant_engine``,           39    M4     15.948 to 6.828
                      ``didx_valid``, ``didx_data``, ``didx_wptr``
====================  ===============================================  ====  =====  ================

.. end of pin order table

The table is generated by ``scripts/pin_order_table.tcl`` from
``flow/partition/pin_groups.tcl``. The floorplan check reads the same file
and fails when a pin is out of this order, on another layer than its group,
or more than 1 nm outside its group's span, and when a group's pin count
differs from the count that its span holds at the pin pitch. Mirroring about
the spine keeps y, so the order is the same in both columns.

2.4 Power grid and layers
-------------------------

Signals route on M2 to M6. The grid is given in the following table. The M6
straps are the supply pins of the block, and the M5 straps pass over the
banks and land on their M4 supply bars.

=====  ==========  =========  ========  ==================================
Layer  Direction   Width      Pitch     Use
=====  ==========  =========  ========  ==================================
M1     horizontal  0.018 um   0.54 um   rails on every row
M2     horizontal  0.018 um   0.54 um   rails on every row
M5     vertical    0.12 um    5.4 um    straps over logic and banks
M6     horizontal  0.288 um   5.4 um    straps, supply pins of the block
=====  ==========  =========  ========  ==================================

2.5 Port cells and output load
------------------------------

The partition reaches the top through Liberty views, whose pins lump the
wire between a pin and the first cell behind it. Flat timing sees that
wire's resistance, which shields the driver outside, so the view's error
grows with the wire's resistance times its capacitance, that is, with the
square of its length. The partition view trace of release 1.1 read 30 to
37 ps at buffers 79 to 81 um from their pins and under 5 ps at 35 to 37 um.
Taking the worst of them, the error is about 37 ps times (L / 80 um)
squared. The partition comparison allows 5 ps for every pin, and a quarter
of that is left to the lumped pin, so every port's first cell must stand
within 15 um of its pin (1.3 ps at that distance).

The placement script buffers every port before global placement and places
each buffer on the free site nearest its pin, where it is held until the
placer is done. The clock port gets its buffer once the tree is built. The
floorplan check measures the distance from each pin's centre to the pins of
the cells on its net and fails above 15 um.

Every output is timed with a load of 30 fF, one budget for all eight copies
in both orientations. The farthest copy's wire at the top of release 1.1
was 26.3 fF (``didx_data`` of ``u_part_e4``) and ``seq_data[8]`` of
``u_part_e2`` 25.8 fF, and the rest covers a new route. At that load a
``BUFx2_ASAP7_75t_L`` switches in about 177 ps at SS and a
``BUFx4_ASAP7_75t_L`` in 94 ps, so the output buffers are ``BUFx4``. The
slew at the pin is where the view and flat timing split, since the top's
wire degrades it further before the next gate.

The partition's view carries the budget as the outputs' ``max_capacitance``,
which the top's sign-off checks. The top's ECO stage puts a ``BUFx4`` at
the pin of every output whose load comes within 5% of the budget, which in
release 1.2 were five nets of 28.8 to 30.7 fF (release_1_2).

3 Top
=====

3.1 Die and spine
-----------------

The die holds two partition columns with the spine between them and a margin
of 10.8 um on every side for the port wiring. The spine width follows the
wire count of the specification, Section 8.2 (about 830 vertical wires beside
the hub), and is set to 40.5 um, a whole number of sites. Partition origins
lie on a 2.16 um grid in y, common to the rows and the M4 tracks, so every
partition pin lands on a top-level track. The derivation is given in the
following table.

==========================================  ===========================
Item                                        Value
==========================================  ===========================
Die width                                   2 x 10.8 + 2 x 193.86 + 40.5
                                            = 449.82 um
Plain channel in a column                   9.18 um, the largest below
                                            10 um on the 2.16 um grid
Gap around the keep-out (w2 to w3)          35.10 um, the smallest that
                                            leaves 2 um beside the
                                            keep-out on the grid
West column height                          4 x 92.34 + 2 x 9.18 + 35.10
                                            = 422.82 um
Die height                                  422.82 + 2 x 10.8 = 444.42 um
Shift of w3 and w4 against e3 and e4        25.92 um
==========================================  ===========================

3.2 Partitions and keep-out
---------------------------

The placement of the partitions is given in the following table, as origins
of the instance's bounding box.

===============  ===========  ===========  ===========
Instance         Orientation  x (um)       y (um)
===============  ===========  ===========  ===========
``u_part_w1``    MY           10.80        341.28
``u_part_w2``    MY           10.80        239.76
``u_part_w3``    MY           10.80        112.32
``u_part_w4``    MY           10.80        10.80
``u_part_e1``    R0           245.16       341.28
``u_part_e2``    R0           245.16       239.76
``u_part_e3``    R0           245.16       138.24
``u_part_e4``    R0           245.16       36.72
===============  ===========  ===========  ===========

The keep-out of the process and temperature monitor is a hard placement
blockage and a routing blockage on M1 to M7 from (174.66, 207.21) to
(204.66, 237.21) um. Its east edge is the west edge of the spine, and its
centre is midway between ``u_part_w2`` and ``u_part_w3``. The rows that cross
it are cut before taps are inserted, so no cell lies inside it.

3.3 Ports
---------

Each group of top ports lines up with the part of the die that it serves, as
given in the following table. Positions are pin centres along the edge.

=====  ===========================================  ====  =====  ========  =====================
Edge   Ports, in order along the edge               Pins  Layer  Pitch     Span (um)
=====  ===========================================  ====  =====  ========  =====================
north  ``pl_in_*`` then ``pl_out_*``, west to east  68    M5     0.192 um  x 218.46 to 231.32
south  ``amp_in_*`` then ``amp_out_*``, west to     68    M5     0.192 um  x 218.46 to 231.32
       east
east   ``s_axi_r*``, ``ar*``, ``b*``, ``w*``,       98    M4     0.096 um  y 230.51 to 239.82
       ``aw*``, south to north
west   ``scan_out``, ``axi_rst_n``,                 38    M4     0.192 um  y 218.65 to 225.76
       ``axi_clk_en``, ``clk``, ``core_rst_n``,
       ``test_mode``, ``scan_en``, ``scan_in``,
       south to north
=====  ===========================================  ====  =====  ========  =====================

The north and south pins lie on the spine. The east pins lie in the channel
between ``u_part_e2`` and ``u_part_e3``, through which the AXI wires reach the
register file, and the west pins in the keep-out gap. The clock, reset and
scan wires reach the hub through that gap and the 2.55 um that the keep-out
leaves above and below it.

3.4 Power grid and layers
-------------------------

Signals route on M2 to M7. The grid is given in the following table. M5 and
M6 serve the cells of the spine and the channels and stop at the partitions,
whose own M5 and M6 lie below. M7 crosses the partitions and lands on their
M6 supply pins. The supply pins of the top are its M9 straps.

=====  ==========  =========  ========  ==================================
Layer  Direction   Width      Pitch     Use
=====  ==========  =========  ========  ==================================
M1     horizontal  0.018 um   0.54 um   rails on every row
M2     horizontal  0.018 um   0.54 um   rails on every row
M5     vertical    0.12 um    5.4 um    straps in spine and channels
M6     horizontal  0.288 um   5.4 um    straps in spine and channels
M7     vertical    0.544 um   10.8 um   straps, cut at the keep-out
M8     horizontal  1.6 um     21.6 um   straps over everything
M9     vertical    1.6 um     10 um     straps, supply pins of the top
=====  ==========  =========  ========  ==================================

The V6 cuts between M6 and M7 use a cut pitch of 0.34 x 0.08 um and the V8
cuts between M8 and M9 a pitch of 0.114 um, since the default arrays break
the spacing rules of the kit. The bumps are not drawn. ``make top-bumps``
places their feed points on the final grid, with each rail's bumps 50 um
apart, the other rail's 25 um off in both directions, and five points along
the M9 strap under each 16 um pad, and writes them as the ``[power]`` table
of the top's sign-off configuration.

4 Clocking
==========

4.1 Clocks and modes
--------------------

The clocks of both modes are given in the following table. Every clock has
40 ps of setup and 10 ps of hold uncertainty, and cells and wires carry 5%
early and late derates, the SRAM 10% on its delays and setup times.

=========  ===========  ================================  ==============================
Mode       Clock        Source                            Period
=========  ===========  ================================  ==============================
``func``   ``clk``      port ``clk``                      1,250 ps
``func``   ``axi_clk``  ``GCLK`` of the ICG in            2,500 ps, edges 1, 2 and 5 of
                        ``u_axi_clock_gate``              ``clk``
``shift``  ``clk``      port ``clk``                      10,000 ps
``shift``  ``axi_clk``  ``GCLK`` of the same ICG          10,000 ps, follows ``clk``
=========  ===========  ================================  ==============================

In ``shift`` the AXI gate is held open by ``test_mode``. OpenSTA passes no
edge through a gate whose enable is held, so the gate's output gets a clock
of its own, or the AXI registers would go untimed. In the partition, each
bank clock passes its own ICG cell, opened by the bank select, and the
partition has no generated clock.

``clk`` enters on the west edge at mid-height, in the keep-out gap, beside
the hub. The budgets of this section were derived with ideal clocks. The
built tree is described in the specification, Section 6.1.

4.2 Partition port budgets
--------------------------

The maximum delays give the top 70% of the period, 875 ps, on every
registered partition port. The minimum delays are derived here from the
fastest flop of the kit at FF, the 30 ps to which the top balances the hub
registers against the partition registers, and 5 ps of hold margin that the
partition keeps for flat timing. The derivation is given in the following
table.

===================================================  =========
Item                                                 Value
===================================================  =========
Fastest clock to output at FF (``DFFHQNx1`` SLVT,    22.3 ps
table minimum)
The same with the 5% early derate                    21.2 ps
Largest hold time at FF for slews up to 40 ps        14.5 ps
(``DFFHQNx2`` LVT)
Balance between hub and partition registers          30 ps
Hold margin of the partition                         5 ps
Natural input minimum: 21.2 - 30 - 5                 -14 ps
Stream input minimum, padded by the top              +20 ps
``scan_in`` minimum                                  -14 ps
Output minimum: -(14.5 + 30 + 5)                     -50 ps
===================================================  =========

The natural input minimum assumes a hub register whose clock leads the
partition's registers by the full balance and no wire at all, which is the
case of the nearest pins. A partition built to it needed 1,322 hold buffers
on its stream inputs (partition_route_third), about 2.2 for each input bit,
and all eight copies carry them. On the same route the top delivered the
earliest stream input 5.6 ps before the mean register arrival at FF and
4.8 ps before it at SS, on five groups of the instances next to the hub, and
every other group later than +20 ps. The stream inputs therefore take a
minimum of +20 ps, and the top pads its few short paths to it once, instead
of every partition padding every input. The top's timing sees the
requirement through the hold arcs of the partition views, and flat timing
checks it on every instance. ``scan_in`` keeps the natural minimum, because
the top's chain input arrives straight from a port buffer or a spine flop.

The output minimum asks the partition to hold its data until a hub register
whose clock lags by the full balance has taken it. The budgets are the same
for every instance and both orientations.

The partition's own 5 ps of hold margin is set on the routed database. The
flow repairs hold after global routing to a 10 ps margin, with both
corners in one session and estimated wires, and the detailed router's wires
and the extracted tree then take up to 6 ps of it (release 1.2 first read
+3.8 ps at FF, between registers of the dematchers' walk). A hold ECO stage
on the routed partition (``flow/partition/eco.tcl``) therefore times each
mode alone at FF on extracted wires, buffers every endpoint below 8 ps,
and routes the changed cells again. The 3 ps above the margin are kept for
the new wires and for the neighbours that the router moves.

4.3 Clock tree
--------------

Both levels build their register trees with the tree builder, with sink
clustering, leaf buffers of ``BUFx12_ASAP7_75t_L`` and the obstruction-aware
mode off. In that mode the upper levels gathered in the channels between
the banks and drove leaf buffers across the macros on nets of 70 to 150 um,
whose far pins switched in up to 161 ps. After the tree, every clock net
longer than 50 um gets repeaters, and the top's partition H-tree is
repeated at most 40 um apart.

The spacing follows from the slew at the far end of one repeated segment at
SS, taken as the root sum of the driver's output slew and the wire's own
slew, 2.2 times its Elmore delay. A ``BUFx6f_ASAP7_75t_L`` has 1.16 fF of
input and an output slew of about 11 ps plus 1.95 ps/fF of load at SS. The
following table gives the longest segment that stays within the 60 ps limit
on each layer that the clock routes use, with the kit's wire figures.

=====  ============  ============  =============  ===============
Layer  Resistance    Capacitance   Slew at 40 um  Longest segment
=====  ============  ============  =============  ===============
M3     36.3 ohm/um   0.154 fF/um   29 ps          80 um
M4     20.3 ohm/um   0.189 fF/um   30 ps          88 um
M5     19.3 ohm/um   0.172 fF/um   28 ps          95 um
=====  ============  ============  =============  ===============

A repeater every 40 um therefore leaves half the segment length in hand on
the worst layer, for branch points that drive two or four repeaters and for
wires that detour. The 50 um limit on the register tree's nets holds the
same margin for a ``BUFx12_ASAP7_75t_L`` leaf buffer, whose flops and wire
load it with 15 to 30 fF.

5 Placement results
===================

The placed figures of both levels are given in the following table. Timing
is at the slow corner for setup and at the fast corner for hold, with ideal
clocks, scan flops in place, 5% derates, 10% on the SRAM and 40 ps of setup
uncertainty. Hold is not repaired before the clock tree. The top is timed
with the partition's slow and fast views written from the placed partition.

=================================  ==============  ==============
Figure                             Partition       Top
=================================  ==============  ==============
Standard cells at synthesis        15,600          10,407
Flops at synthesis                 2,382           2,073
Placed standard cells              15,715          11,197
Setup WNS, TNS                     +208 ps, 0      +133 ps, 0
Hold WNS at FF                     -16.5 ps        +13.5 ps
SLVT share of placed cells         8.5%            8.7%
=================================  ==============  ==============

The worst partition paths are the registered outputs, whose 875 ps budget
leaves 375 ps for the clock to output and the output buffer. The worst
internal path runs from the matcher's threshold choice to the chip enable of
a bank, 16 cells and 921 ps with 234 ps of slack. The worst top paths are
the south inputs with 560 ps outside, ``amp_out_ready`` into the skid
registers of the south port (8 cells, 133 ps of slack).

6 Checks
========

``scripts/check_floorplan.tcl`` holds a placed database and the flow's
settings to this document. For the partition it checks the routing layers in
the settings, that every signal pin is on the west edge within M2 to M6 and
every supply pin on M6, the utilization against 54% with a tolerance of
2 points, that every flop except those with an asynchronous reset is a scan
flop on ``scan_en``, and that banks 0 and 1 of every engine are MY and west of
its logic column and banks 2 and 3 R0 and east of it. The tolerance lets the
cell area grow by about 4% before the size must be derived again. Between
global placement, where CI reads the database (53.9%), and detailed placement
(54.0%) repair adds under 0.1 point. For the top it checks the layers (M7 for signals, supply pins on M8
or M9), the edge of every port, the orientation of every partition, each
plain channel against 10 um, and the keep-out's size, blockages, position
and freedom from cells. It does not trace the scan chains, which the scan
shift check traces and shifts on the final netlists of both levels.

The CI target ``ci-part-gpl`` of ``flow/Makefile.flow`` builds the partition
through global placement and fails on a message while the SDC is read, on
any finding of ``check_setup`` (unconstrained endpoints included), on an
unfixed, misplaced or overlapping macro, on a supply pin off its net and on a
grid that ``check_power_grid`` finds open, in both modes. ``test-checks`` and
``test-checks-top`` feed the checks the bad inputs in ``tests/cases`` and
pass only when each is caught for its planted fault.
