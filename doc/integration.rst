..
   ============================================================================
   integration.rst  What chip integration needs from and for Chubut-DM
   ============================================================================

================================
Chubut-DM Integration Notes
================================

1 Design
========

Chubut-DM is delivered as one hard block, ``chubut_dm``, with eight instances
of the hardened partition ``dm_partition`` around a vertical spine. Payload
enters and leaves on the north edge, amplitudes on the south edge, the
AXI4-Lite port is on the east edge, and clock, resets and scan are on the west
edge. The function, floorplan and clocking are given in the specification,
and the ports, registers and protocols in the interface specification.

2 Clocks
========

The block has one clock port, ``clk``, at 1.25 ns in ``func`` and 10 ns in
``shift``. The AXI clock ``axi_clk`` is made inside the block by a clock gate
whose enable is the port ``axi_clk_en``.

The chip's clock controller must drive ``axi_clk_en`` from a register on
``clk``, high in every other cycle. It must make the AXI master's clock from
the same enable with the same kind of gate on the same ``clk`` branch, so that
the master's clock and ``axi_clk`` rise on the same ``clk`` edges.
``axi_clk_en`` must toggle whenever ``clk`` runs, while either reset is
asserted too, because the AXI registers reset synchronously. In ``shift``
mode the value of ``axi_clk_en`` does not matter, since ``test_mode`` opens
the gate.

Every port budget counts from the mean clock arrival at the block's port
registers. The chip's clock tree must therefore balance the clocks of the
block's neighbours (the client framer, the FEC encoder and decoder and the
AXI master) to the block's published insertion delay, which the hand-off
gives for ``clk`` and for ``axi_clk``.

3 Port timing
=============

The following table gives the part of each cycle that the block leaves to
the chip, as the maximum delay outside the block. The minimum delay is 0 ps on
every port, so an input may change at the clock's arrival at the port
registers and an output holds its value until then. Inputs are characterised
with a ``BUFx4_ASAP7_75t_L`` driver and outputs with a 10 fF load.

============================================  =====  ===========  =========  =========  ==========
Ports                                         Edge   Clock        Mode       Input      Output
============================================  =====  ===========  =========  =========  ==========
``pl_in_*``, ``pl_out_*``                     north  ``clk``      ``func``   500 ps     500 ps
``amp_in_*``, ``amp_out_*``                   south  ``clk``      ``func``   560 ps     560 ps
``s_axi_*``                                   east   ``axi_clk``  ``func``   1.25 ns    1.25 ns
``axi_clk_en``                                west   ``clk``      ``func``   500 ps
``scan_in``, ``scan_out``                     west   ``clk``      ``func``   625 ps     625 ps
every port but ``clk`` and the resets         any    ``clk``      ``shift``  5 ns       5 ns
============================================  =====  ===========  =========  =========  ==========

The ``s_axi_*`` budgets count from the mean arrival of ``axi_clk`` at the AXI
port registers, and the AXI master's clock must arrive there at the same time
(Section 2). The hold check at the ``s_axi_*`` inputs uses the same reference
with a minimum delay of 0 ps. ``axi_clk_en`` has a setup and a hold budget
against ``clk`` because it sets the phase of ``axi_clk`` in every cycle, and
its path inside the block is checked as a clock-gating setup and hold check at
both corners.

``scan_en`` and ``test_mode`` are held at 0 in ``func``. ``core_rst_n`` and
``axi_rst_n`` are asynchronous and may change at any time. Inside the block
their paths to the synchronizers are bounded to one ``clk`` period.

4 Resets
========

Both resets are active low, asserted asynchronously and released through a
synchronizer inside the block. Their minimum assertion and effects are given
in the following table.

===============  ==============================  ==============================================
Port             Minimum assertion               Effect
===============  ==============================  ==============================================
``core_rst_n``   2 ``clk`` cycles                Clears the datapath, discards partial frames,
                                                 clears ERROR_COUNT, keeps the registers
``axi_rst_n``    2 ``axi_clk`` cycles            Clears the registers and ENABLE, the frame in
                 (4 ``clk`` cycles)              flight finishes and the block drains
===============  ==============================  ==============================================

The two resets can be asserted and released in any order. ``clk`` and
``axi_clk_en`` must keep running through both. Every ``ready`` and ``valid``
output changes only at a clock edge, also when a reset is asserted, and no
port accepts a transfer while the logic behind it is in reset. The sequence
of edges and the full effects are in the interface specification,
Sections 5.2 and 5.3, and the derivation of the minimum lengths is in the
specification, Section 6.3. The table memories keep their contents through
every reset.

5 Modes
=======

The block has two modes, set as in the following table.

=========  ===========  =============  ========  ==============================================
Mode       ``scan_en``  ``test_mode``  ``clk``   Use
=========  ===========  =============  ========  ==============================================
``func``   0            0              1.25 ns   Operation
``shift``  1            1              10 ns     Scan shift through 16 chains, ``scan_in[i]``
                                                 to ``scan_out[i]``
=========  ===========  =============  ========  ==============================================

In ``shift`` every clock gate passes the clock and the reset synchronizers
pass their ports, so the chip's test controller has direct control of both
resets. ``scan_out`` is 0 in ``func``.

6 Hand-off views
================

The hand-off holds the views of the following table, built by ``make`` from
the block's own checkout and never committed. The status column gives what
exists for the partition's third route and the top's third route (commit
509ec10).

=================  ======================================================  ===========================
View               Content                                                 Status
=================  ======================================================  ===========================
GDS                Layout of the partition                                 routed, sign-off DRC clean
GDS                Layout of the top with the eight partitions             routed, sign-off DRC clean
LEF                Abstract of the partition, pins on its west edge        routed
Liberty            Timing model of the partition at SS, TT and FF          routed, a session a corner
Netlist            Verilog netlists of the top and of the partition        routed
SPEF               Parasitics of both levels                               extracted
SDC                Constraints of ``func`` and ``shift`` for both levels   written
Budgets            Port budgets of the top and of the partition            written
Pin order          Order of the pins on every edge of both levels          routed
Insertion delays   Mean clock arrival at the registers at each corner      measured
=================  ======================================================  ===========================

The budgets are those of the specification, Section 7, and the pin order is
given in the floorplan and clocking description, Sections 2.3 and 3.3. In
the routed partition the mean clock arrival over its 2,382 registers is
223.0 ps at SS and 149.3 ps at FF after its ``clk`` pin, with 49.1 ps and
47.6 ps of skew (partition_route_third, ``make part-clock-report``). At the top the hub registers see a mean
arrival of 518.9 ps at SS and 345.8 ps at FF after the ``clk`` port, and the
AXI registers 595.6 ps and 376.7 ps (top_route_third). The chip's clock tree
must balance the master's other loads to those arrivals, since the port
budgets count from them. Each partition holds two scan chains of 1,191
flops.

7 Table loading
===============

Software must load the table before it sets ENABLE. The procedure is given
below, with the register offsets of the interface specification, Section 4.

1. Check that STATUS reads ACTIVE = 0 and BUSY = 0, and that CTRL.ENABLE is
   0.
2. Write COMPOSITION, ROOT, WEIGHT01 and WEIGHT23 for the composition in use.
3. For every row address from 0 to 1,023, write TABLE_DATA_LO, then
   TABLE_DATA_HI, then the address to TABLE_WRITE, and wait for the write
   response. Rows at and beyond the number of states are written with 0.
4. If a response is SLVERR, for example after a core reset during the write,
   check step 1 again and write that row again.
5. Set CTRL.ENABLE.

One write to TABLE_WRITE reaches all 32 table copies, so step 3 is made once
for the block. The table must be loaded after power-up and after a change of
composition, but not after a reset, since the macros keep their contents.
