..
   ============================================================================
   spec.rst  Block specification, floorplan and clocking
   ============================================================================

=============================
Chubut-DM Specification
=============================

1 Design
========

Chubut-DM is the distribution matcher and dematcher of the coherent DSP's
PCS-64QAM modes. The matcher turns client payload into 4-level amplitudes
with a fixed composition in every sequence of 20 amplitudes, by unranking one
30-bit index per sequence. The dematcher ranks received sequences back into
indices and repacks them as payload. Each direction carries 12.8 G
amplitudes/s at 800 MHz in ASAP7, and the 400G mode at 51.2 GBd uses 16
blocks.

The block has two levels. The partition ``dm_partition`` holds ENGINE_PAIRS
matcher and dematcher pairs (2 in this design) with their table copies and
queues. It is hardened once and placed eight times, four to a column on each
side of a vertical spine. The top ``chubut_dm`` holds the spine: the port
registers, the gearboxes and shared controllers, the hub, the AXI4-Lite
register file and the table loader. Ports, registers and protocols are
specified in the interface specification and are not repeated here.

The main figures of the block are given in the following table.

=========================  ===================================================
Item                       Value
=========================  ===================================================
Core clock                 800 MHz (1.25 ns)
AXI clock                  400 MHz, ``clk`` gated in every other cycle
Throughput                 12.8 G amplitudes/s in each direction
Partitions                 8, each with 2 matchers and 2 dematchers
Table copies               32, each 1,024 rows of 64 bits in four macros
SRAM macros                128 ``fakeram_256x64``
Cells (placement runs)     15,715 per partition, 11,197 in the spine, 136,917 in all
Die                        449.82 x 444.42 um (Section 8.4)
=========================  ===================================================

2 Units
=======

The RTL is divided into the units of the following table. Each unit is one
module in one file. The SRAM macro, the clock gate cell and the reset
synchronizer flops are instantiated only inside their wrappers.

=========  ===========================  =====  ============================================================
Level      Module                       Count  Function
=========  ===========================  =====  ============================================================
partition  ``dm_matcher``               2      Unranks one index per sequence, one amplitude per cycle
partition  ``dm_dematcher``             2      Ranks one sequence per index, one amplitude per cycle
partition  ``dm_table``                 4      One table copy: four banks, their clock gates and the bank mux
partition  ``dm_sram_256x64``           16     Wrapper of the kit macro ``fakeram_256x64``
partition  ``dm_queue``                 8      Ring buffer of depth 4, pointers with a wrap bit
partition  ``dm_part_port``             1      Boundary registers of every partition input and output
top        ``dm_north_port``            1      Skid-buffered port registers of ``pl_in_*`` and ``pl_out_*``
top        ``dm_index_distributor``     1      32-to-30 gearbox, serves the 16 matcher input queues in turn
top        ``dm_index_gatherer``        1      Serves the 16 dematcher output queues in turn, landing queue, 30-to-32 gearbox
top        ``dm_south_port``            1      Skid-buffered port registers of ``amp_out_*`` and ``amp_in_*``
top        ``dm_sequence_gatherer``     1      Serves the 16 matcher output queues in turn, landing queue, 40-to-32 gearbox
top        ``dm_sequence_distributor``  1      32-to-40 gearbox, serves the 16 dematcher input queues in turn
top        ``dm_hub``                   1      Equal-latency broadcast to and merge from the eight partitions
top        ``dm_run_control``           1      ACTIVE, configuration copy, idle detection, frame counts, ERROR_COUNT
top        ``dm_axi_regs``              1      AXI4-Lite register file on ``axi_clk``
top        ``dm_table_loader``          1      Broadcasts table rows to all 32 copies
both       ``dm_clock_gate``                   Wrapper of the ICG cell
both       ``dm_reset_sync``                   Wrapper of the two synchronizer flops
=========  ===========================  =====  ============================================================

3 Function
==========

3.1 Compositions and states
---------------------------

A composition (n0, n1, n2, n3) gives the number of amplitudes of each level
in a sequence, with n0 + n1 + n2 + n3 = 20. A state is the tuple of remaining
counts (r0, r1, r2, r3) with 0 <= ra <= na. It is stored at the mixed-radix
address

   addr(r) = ((r0 (n1 + 1) + r1) (n2 + 1) + r2) (n3 + 1) + r3

so the child reached by amplitude *a*, with ra decremented, lies at
addr - wa. The weights are w0 = (n1 + 1)(n2 + 1)(n3 + 1), w1 = (n2 + 1)(n3 + 1),
w2 = n3 + 1 and w3 = 1. With S = (n0 + 1)(n1 + 1)(n2 + 1)(n3 + 1) states, the
root (n0, n1, n2, n3) is at address S - 1. A composition can be used when S is
at most 1,024 and its root count (Section 3.2) is at least 2^30, so that every
30-bit index is valid.

The two compositions of the following table are used in verification. The
first is the reset value of the register file.

============  ======  ============  ==================  =================
Composition   States  Root address  Weights w0 to w3    Root count
============  ======  ============  ==================  =================
(8, 6, 4, 2)  945     944           105, 15, 3, 1       1,745,682,432
(7, 6, 5, 2)  1,008   1,007         126, 18, 3, 1       2,793,078,784
============  ======  ============  ==================  =================

3.2 Table rule
--------------

Counts are stored truncated to a 16-bit mantissa *m* and a 5-bit shift *s*,
standing for m 2^s. T(x) gives m = x and s = 0 for x < 2^16, and otherwise
s = bitlength(x) - 16 and m = x >> s. The table is built in order of
increasing r0 + r1 + r2 + r3. The final state (0, 0, 0, 0) has the count
N = 1. Every other state, with N(child a) = 0 where ra = 0, has

   C1 = N(child 0)

   C2 = T(C1 + N(child 1))

   C3 = T(C2 + N(child 2))

   N  = T(C3 + N(child 3))

and N of the root is the root count. Truncation only shrinks intervals, so
unranking an index below the root count gives a sequence of the composition,
and ranking that sequence returns the index.

A row holds the three counts in the fields of the following table. Each field
has the shift in its top 5 bits and the mantissa in its low 16 bits.

=======  ==========================
Bits     Content
=======  ==========================
20:0     C1
41:21    C2
62:42    C3
63       0
=======  ==========================

The row of the final state and every row at address S or above are 0. The
engines use the value Va = min(m 2^s, 2^32 - 1) of field Ca, and V0 = 0.

3.3 Unranking
-------------

The matcher unranks an index *i* < 2^30 in 20 steps, starting at the root
address with the 32-bit remainder R = i. In step *k* it reads the row at the
current address, takes the largest level *a* with R >= Va, subtracts Va from
R and moves to address (addr - wa) mod 1,024. Level *a* is amplitude *k* of
the sequence, in bits 2k + 1 to 2k of the 40-bit sequence word.

3.4 Ranking and errors
----------------------

The dematcher ranks a 40-bit sequence in 20 steps, starting at the root
address with a 32-bit accumulator of 0 and the remaining counts
(n0, n1, n2, n3). For amplitude *a* of step *k* it decrements ra, or flags a
composition error if ra is already 0, in which case ra stays 0. For a > 0 it
adds Va of the current row to the accumulator, which saturates at 2^32 - 1.
It then moves to (addr - wa) mod 1,024 as in unranking. A final accumulator
of 2^30 or more flags a range error.

The delivered index is the low 30 bits of the accumulator, with or without
an error. A sequence with either error increments ERROR_COUNT. After a
composition error the walk goes on through whatever rows it reaches, which
are 0 beyond the last state, so the result is defined for every 40-bit input.

3.5 Engines
-----------

Every engine has its own table copy in ``dm_table``: four banks of 256 rows,
selected by address bits 9:8. Only the addressed bank is enabled, and its
clock passes a clock gate opened by the same select (Section 9).

The matcher's state loop takes two cycles, shown in the following table. Two
sequences are interleaved in the loop, so an engine moves one amplitude per
cycle. A sequence that finishes its 20th step in cycle B hands its slot to the
next index in the same cycle.

=====  ==================================================  ============================================
Cycle  Work                                                Registered at the end
=====  ==================================================  ============================================
A      Read of the addressed bank, four-bank mux, three    V1, V2, V3 and the four child addresses
       mantissa shifts to 32 bits, child addresses
B      Three 32-bit compare-subtracts of R, choice of the  R - Va, the amplitude, the next address and
       level, selection of the child address               bank enable at the macro pins
=====  ==================================================  ============================================

The dematcher's addresses follow from the received amplitudes alone, so it is
a straight pipeline without a loop through the SRAM, one amplitude per
cycle. An engine takes a new index or sequence only when its output queue
has room for every result that it has in flight, so it never stalls once
started.

4 Queues, controllers and ordering
==================================

4.1 Queues and shared controllers
---------------------------------

Each engine has an input queue and an output queue of depth 4 in its
partition. A queue is a ring buffer whose read and write pointers carry one
extra bit, so equal pointers mean empty and pointers that differ only in that
bit mean full. This is one of the schemes that "DMA Controller with Generic
Number of Communication Channels", Section 3.1, lists for ring buffers.

One shared controller in the spine serves all 16 queues of a stream in turn,
as Section 3.2 of the same document describes for its Rx and Tx controllers.
The controller owns one side of each queue and keeps its own pointer for that
side, with a copy of the far pointer that it takes from the partition's
pointer outputs through the hub register. The copy lags by two cycles. A late
copy only makes a queue look fuller or emptier than it is, so a controller
never writes a full queue or grants an empty one. The four controllers are
listed in the following table.

===========================  ==========================  ===========
Controller                   Queues served               Side owned
===========================  ==========================  ===========
``dm_index_distributor``     16 matcher input queues     write
``dm_sequence_gatherer``     16 matcher output queues    read
``dm_sequence_distributor``  16 dematcher input queues   write
``dm_index_gatherer``        16 dematcher output queues  read
===========================  ==========================  ===========

4.2 Channel order and frames
----------------------------

Partitions are numbered 0 to 7 in the order w1, e1, w2, e2, w3, e3, w4, e4,
and channel *c* is engine c mod 2 of partition c / 2, rounded down. Index *j*
of the payload stream goes to matcher channel j mod 16, and the sequence
gatherer takes sequence *j* from the same channel, so amplitudes leave in
payload order. The dematcher direction does the same with sequence *k* of the
amplitude stream.

A frame is 15 payload words, which are 16 indices, 16 sequences and 20
amplitude words, one index and one sequence for each channel. Every gearbox
and controller is at a frame boundary after a core reset and whenever the
datapath is idle, so channel 0 always comes first. The bit order within the
words is given in the interface specification, Section 3.

4.3 Gatherers
-------------

A gatherer asks for one result with a grant that travels to the partition.
The answer arrives exactly five cycles after the grant leaves the gatherer's
register, from every partition, and it cannot be refused. Each gatherer
therefore has a landing queue of six entries and grants only against a free
entry, counting the grants in flight. At full rate the 16 engines finish 16
results every 20 cycles, so a gatherer takes 0.8 results per cycle and keeps
four grants in flight over the five-cycle round trip. The two further entries
absorb a stall of the output port.

4.4 Hub
-------

The hub sits in the spine at mid-height, beside the register file, the table loader, the AXI clock gate and the clock root. Every
stream between the spine ends and the partitions passes exactly one hub
register, so all eight partitions see the same latency at any distance. The
index, sequence, table and configuration buses are broadcast with a valid and
an engine bit for each partition. Answers are merged with an OR, which is
exact because a partition drives a non-zero answer only in a slot that it was
granted.

5 Run control
=============

The core domain runs under ``dm_run_control``, which follows the rules below.

- ACTIVE is 0 after a core reset. It is set on an edge at which ENABLE,
  sampled from the register file, is 1 and the datapath is idle.
- The datapath is idle when the spine holds no word, residue, landing entry,
  grant in flight or table row, every controller's pointer equals its copy
  of the far pointer, and every partition reports ``stat_busy`` = 0.
- An input accepts words only while ACTIVE is 1, and after ENABLE has been
  cleared only until its own frame is complete. ACTIVE is cleared when
  ENABLE is 0 and both inputs are at a frame boundary. The datapath then
  drains, and BUSY falls once it is idle.
- The engines run from a core-domain copy of COMPOSITION, ROOT, WEIGHT01 and
  WEIGHT23. The copy is loaded in every cycle in which ACTIVE is 0 and the
  datapath is idle, from values sampled on the same edge as ENABLE, and is
  held otherwise.

Clearing ENABLE therefore lets the frame in flight finish in each direction,
and setting it takes effect at a frame boundary. An AXI reset clears ENABLE
and has the same effect. A run always uses the configuration that was present
with the ENABLE that started it, so a register write or an AXI reset during a
run reaches the engines only after the block has stopped and drained. The
copy is also reloaded right after a core reset, because ACTIVE is then 0.

Table rows are accepted only while ENABLE and ACTIVE are 0, the datapath is
idle and the core domain is out of reset. The register file passes each row
to ``dm_table_loader`` with a four-phase request and acknowledge across the
two clocks. The loader broadcasts the row through the hub, every partition
writes it into its four copies one cycle after its input register takes it,
and the acknowledge returns once the row has passed every partition's input
register. The rules for software are in the interface specification,
Section 4.3.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The clocks are listed in the following table.

===========  =======================================  ===========  ===========
Clock        Source                                   ``func``     ``shift``
===========  =======================================  ===========  ===========
``clk``      port ``clk``                             1.25 ns      10 ns
``axi_clk``  pin GCLK of ``u_axi_clock_gate``,        2.5 ns       as ``clk``
             generated from ``clk``, edges 1, 2, 5
bank clocks  one ``dm_clock_gate`` per macro          as ``clk``   as ``clk``
===========  =======================================  ===========  ===========

The enable of the AXI clock gate is the port ``axi_clk_en``, which the chip's
clock controller raises in every other ``clk`` cycle and also uses for the AXI
master's clock. The phase of ``axi_clk`` is therefore set at the boundary, and
its rising edges fall on every other rising edge of ``clk``. The clock runs
whenever ``clk`` runs and ``axi_clk_en`` toggles, during resets too. In
``shift`` mode ``test_mode`` opens every clock gate.

Paths between ``clk`` and ``axi_clk`` are timed as ordinary synchronous paths.
A core-domain signal that the AXI domain reads is held for at least two
``clk`` cycles, so that an ``axi_clk`` edge samples it. An AXI-domain signal
read by the core domain is a level that lasts at least two ``clk`` cycles.

``clk`` enters on the west edge at mid-height, beside the hub, which holds
the clock root. The top's clock tree must balance the hub registers to the
latency of the partition registers that the abstract gives, within 30 ps at
both corners, and hold the registers on port paths within 30 ps of their mean
arrival.

The tree builder builds the register tree of the spine. The partitions are
taken off the clock net before it runs, because it would clock them from a
macro tree of its own several hundred ps deep. They are clocked instead from
a small H-tree fed from the trunk ahead of the register tree, with a centre
buffer on the spine, a tap on the spine between rows 1 and 2 and another
between rows 3 and 4, and a branch from each tap to the ``clk`` pins of its
four partitions. Every wire of it is repeated at most 40 um apart, and
every other clock net of both levels at most 50 um apart, which the
floorplan and clocking description, Section 4.3, derives from the 60 ps
clock slew at SS. Buffers ahead of the register tree's root and in front of
the last repeater of each branch then balance every partition on the centre
of its slow and fast offsets from the hub registers. The AXI clock gate is
fed from the root delay chain, and buffers behind it bring the AXI
registers to the mean of the hub registers.

In the partition each bank clock gate has a buffer of its own, fed from the
tree two levels above the nearest leaf buffer, so that the macros are
clocked ahead of the flops that launch into them and their 50 ps hold time
is met mostly by clock arrival.

6.2 Resets
----------

Each domain has an active-low reset port that clears a two-flop synchronizer
of its own clock asynchronously and is released through it synchronously.
Behind the synchronizer every register that is reset takes a synchronous
reset, since no ASAP7 scan flop has an asynchronous one. The reset then passes the register
stages of the following table.

============  ==============================================  ========================================
Stage         Core domain (``clk``)                           AXI domain (``axi_clk``)
============  ==============================================  ========================================
Synchronizer  ``dm_reset_sync`` on ``clk``                    ``dm_reset_sync`` on ``axi_clk``
1             Hub register                                    Register file register
2             Hub register, drives ``rst_n`` of every         Register file register
              partition and stage 3 of every spine unit
3             Partition pin register, and one register in
              each spine unit
Logic         Synchronous reset of every core register        Synchronous reset of every AXI register
============  ==============================================  ========================================

Each port gate is a register that takes the synchronizer output AND the
stage before the last, so it closes one edge after the synchronizer output
falls, at least two edges before the logic enters reset, and opens on the edge
at which the logic leaves reset. The core status bit CORE_RESET is built the
same way. The edge counts are those of the interface specification,
Section 5.2. Every core register, in the spine and in the partitions, passes
the same number of stages and so leaves reset on the same edge. Every
register on a pointer, valid or grant path is reset.

A core reset alone clears the core registers of the spine and of all eight
partitions on one edge: port registers, gearbox residues, landing queues,
queue pointers and their copies, engines, run control and ERROR_COUNT. The
gearboxes and controllers restart at a frame boundary, so a partial frame is
discarded. The register file is untouched, and since ACTIVE is 0 after the
release, the configuration copy is reloaded from it and the block starts
again if ENABLE is 1. A table write that was accepted and not yet answered
gets SLVERR. The macros keep their contents.

An AXI reset alone clears the register file to its reset values, ENABLE
included. Run control treats this as a disable: each direction finishes its
frame with the configuration copy that it started with, both inputs close and
the datapath drains. The loader completes a row that it has started, and the
response to that write is abandoned. Since ``axi_clk`` keeps running, every
AXI register takes its synchronous reset.

Both resets together clear both domains. They can be released in either
order, and the block stays stopped until ENABLE is set. The macros keep the
tables.

6.3 Minimum reset lengths
-------------------------

The minimum assertion is 2 ``clk`` cycles for ``core_rst_n`` and 2
``axi_clk`` cycles (4 ``clk`` cycles) for ``axi_rst_n``. With an assertion of
L cycles of the domain's own clock, stage 1 sees the reset on at least L + 1
consecutive edges. These are the edges inside the assertion, less one where
the start of the clear meets an edge, and the two edges after the release
that the synchronizer needs before its output rises. Every later stage
repeats this count one edge later. The logic is therefore in reset on at
least L + 1 edges, and the core's CORE_RESET, which follows the gates, is 1 on
at least L + 3 edges.

The conditions that the length must meet are given in the following table,
in edges of the domain's own clock unless stated. The loader and the register
file use a four-phase handshake, so a request is withdrawn only after it has
been answered or the core has been seen in reset, and a new request waits
until the acknowledge has fallen.

======  ========================================================  ==================  ==================
Domain  Condition                                                 Needs               At L = 2
======  ========================================================  ==================  ==================
Core    Every core register takes its synchronous reset           1 edge              3 edges
Core    The core status that the AXI domain reads (CORE_RESET,    2 edges             3 edges
        the loader's acknowledge) keeps its reset value for two
        ``clk`` cycles, so that an ``axi_clk`` edge sees it
Core    The register file sees CORE_RESET while a table write is  1 ``axi_clk`` edge  2 ``axi_clk``
        open, answers SLVERR and drops its request before the                         edges
        loader leaves reset
AXI     Every AXI register takes its synchronous reset            1 edge              3 edges
AXI     The register file accepts no table write while the        none, the           any length
        loader still acknowledges an abandoned one                handshake waits
======  ========================================================  ==================  ==================

Every condition is met from L = 1. The limits are set at L = 2, which leaves
at least one edge to spare wherever the length matters.

6.4 Modes
---------

The two modes are set as in the following table.

=========  ==========  ===========  =============  ==================================================
Mode       ``clk``     ``scan_en``  ``test_mode``  Effect
=========  ==========  ===========  =============  ==================================================
``func``   1.25 ns     0            0              Clock gates follow their enables
``shift``  10 ns       1            1              Every clock gate passes the clock, the reset
                                                   synchronizers pass their port, 16 chains shift
=========  ==========  ===========  =============  ==================================================

The block has 16 scan chains, two through each partition
(``scan_in[1:0]`` to ``scan_out[1:0]``). They are stitched in the layout, and
the RTL ties ``scan_out`` to 0. Chain i runs from ``scan_in[i]``, which
feeds chain i mod 2 of partition i / 2 (counted w1, e1, w2, e2, w3, e3, w4,
e4) as in the RTL, through that chain and on from the partition's
``scan_out`` through a segment of about 130 spine flops to ``scan_out[i]``.
An AND gate with ``scan_en`` holds ``scan_out[i]`` at 0 outside shift, as the
RTL does, and so does the gate at the end of each partition chain. ``clk``,
``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` pass no boundary
register, so every flop of the block shifts on the same edge.

7 Port budgets
==============

7.1 Top ports
-------------

Every budget in the following table is the delay outside the block. It counts
from the mean clock arrival at the block's port registers, which is the
sign-off rule for port budgets. The minimum delay is 0 ps on every port, each
input is driven by a ``BUFx4_ASAP7_75t_L`` and each output carries 10 fF.
Every net of the block, the outputs and the nets into the partition pins
included, keeps the kit's transition limit of 320 ps at SS. The partition
abstract carries no limit on its pins, so the top's constraints set it on
the whole design, and flat timing checks it at the first cell behind each
partition pin.

============================  =====  ===========  =========  ==========  ==========
Ports                         Edge   Clock        Mode       Input       Output
============================  =====  ===========  =========  ==========  ==========
``pl_in_*``, ``pl_out_*``     north  ``clk``      ``func``   500 ps      500 ps
``amp_in_*``, ``amp_out_*``   south  ``clk``      ``func``   560 ps      560 ps
``s_axi_*``                   east   ``axi_clk``  ``func``   1.25 ns     1.25 ns
``axi_clk_en``                west   ``clk``      ``func``   500 ps
``scan_in``, ``scan_out``     west   ``clk``      ``func``   450 ps      625 ps
other ports                   any    ``clk``      ``shift``  5 ns        5 ns
============================  =====  ===========  =========  ==========  ==========

``core_rst_n`` and ``axi_rst_n`` are asynchronous inputs. Their delay to the
synchronizers is bounded to one ``clk`` period (1.25 ns in ``func``, 10 ns in
``shift``), and their release is timed inside the synchronizer.

7.2 Partition ports
-------------------

The partition budgets give the top 70% of the period, 875 ps of 1,250 ps, as
the maximum delay on every registered partition port. This leaves 375 ps
inside the partition for one register and the cells next to the pin. The
top's share carries the hub register's clock to output, the buffered wire to
the pin, the 30 ps balance of Section 6.1 and the 40 ps setup uncertainty.

The output minimum asks the partition to hold its data for the largest hold
time at FF (14.5 ps) plus the 30 ps balance and 5 ps of margin. The stream
inputs take a minimum of +20 ps, which the top delivers by padding its own
few short paths near the hub, so that the eight partitions need no hold
delay on each input bit. ``scan_in`` keeps the natural minimum of the
fastest clock to output at FF with its early derate (21.2 ps), less the
balance and the margin. The derivation is in the floorplan and clocking
description, Section 4.2, and the budgets are given in the following table.

========  ============================================  ========  ========
Group     Ports                                         Maximum   Minimum
========  ============================================  ========  ========
Inputs    ``rst_n``, ``idx_*``, ``seq_grant*``,         875 ps    +20 ps
          ``dseq_*``, ``didx_grant*``, ``tbl_*``,
          ``cfg_*``
Chain     ``scan_in``                                   875 ps    -14 ps
Outputs   Pointers, answers, ``stat_*``, ``scan_out``   875 ps    -50 ps
========  ============================================  ========  ========

In ``func`` the chain input carries no data, since ``scan_en`` is low, but
its path is timed like any other. The top's ``scan_in`` budget of 450 ps
(Section 7.1) leaves 425 ps for the port buffer and the repeated wire to the
partition pin within the partition's 875 ps. The farthest partitions from
the west edge took about 330 ps of it at SS on placement estimates, and the
625 ps of earlier routes missed by 82 ps there. In ``shift`` both levels give
every port half of the 10 ns period.

The same abstract serves all eight instances. It is placed R0 in the east
column and MY in the west column, so its pin edge faces the spine in both,
the pins keep their order along the edge, and the path from pin to register
is the same in every instance. Only the top's wire differs. The following
table gives its length for each instance, measured from the spine centre at
mid-height to the nearest and farthest partition pin (Manhattan distance in
um, from the placements of Section 8).

==============  ===========  ===========  ============
Instance        Orientation  Nearest pin  Farthest pin
==============  ===========  ===========  ============
``u_part_w1``   MY           146          225
``u_part_w2``   MY           45           123
``u_part_w3``   MY           45           123
``u_part_w4``   MY           146          225
``u_part_e1``   R0           146          225
``u_part_e2``   R0           45           123
``u_part_e3``   R0           20           97
``u_part_e4``   R0           120          199
==============  ===========  ===========  ============

The minimum budgets assume no wire, so they hold for the nearest pin of any
instance. The longest wire, about 225 um to row 1 and to ``u_part_w4``, is
shorter than the 260 um for which the 875 ps were first sized. One budget
therefore serves every instance in both orientations.

The flat timing check (checks description, Section 5) times both levels
together over all eight instances, each with its own extracted wires, and
gives the worst slack of the paths that cross each partition's boundary. The
following table gives those slacks in ``func`` with the clock arrival at each
instance's clock pin against the mean of the hub registers, from the
release databases (clean_run_second, rebuilt with the same checksums by
release_run). The ``in`` paths run from the top into the partition and the
``out`` paths the other way.

===============  ===============  ==========  ==========  ==========  ==========
Instance         Clock vs hub     In setup    In hold     Out setup   Out hold
                 SS / FF          SS          FF          SS          FF
===============  ===============  ==========  ==========  ==========  ==========
``u_part_w1``    +3.1 / -17.4     172.6       35.5        610.0       27.6
``u_part_w2``    +6.3 / -15.4     306.5       29.9        769.8       22.3
``u_part_w3``    +5.8 / -15.9     282.7       26.7        730.7       15.0
``u_part_w4``    -10.6 / -24.1    177.4       51.6        673.1       18.8
``u_part_e1``    +2.1 / -18.5     133.7       36.0        636.1       22.8
``u_part_e2``    +3.9 / -17.2     317.9       25.4        715.3       18.3
``u_part_e3``    +7.0 / -15.1     306.6       30.7        740.9       10.9
``u_part_e4``    +2.1 / -18.7     246.3       47.6        665.5       33.2
===============  ===============  ==========  ==========  ==========  ==========

All figures are in ps and are slacks, so each is the margin that its budget
group leaves in that instance. The margins of the groups follow from the
worst instance of each column.

- Chain (``scan_in``, maximum 875 ps): the worst input setup path of every
  instance at SS is its chain input, and the least margin is 133.7 ps at
  ``u_part_e1``, whose pins lie 146 to 225 um from the spine centre.
- Inputs (maximum 875 ps, minimum +20 ps): their setup margin is at least
  the column's figure, since the chain input is worse in every instance;
  it was not read by itself. The least hold margin at FF is 25.4 ps at
  ``u_part_e2`` (``dseq_valid``).
- Outputs (maximum 875 ps, minimum -50 ps): the least setup margin is
  610.0 ps at ``u_part_w1`` and the least hold margin at FF is 10.9 ps at
  ``u_part_e3`` (``dseq_rptr``).

In ``shift`` the hold figures are the same except on the outputs of
``u_part_e4`` (28.3 ps) and ``u_part_w2`` (22.2 ps), and setup has more than
4 ns in every instance. The earliest partition clock, at ``u_part_w4``,
arrives 24.1 ps before the hub mean at FF, within the 30 ps balance of
Section 6.1. The table of every instance, direction, corner and mode is in
the hand-off (``timing/boundary.txt``) and in the release run's record.

8 Floorplan
===========

8.1 Partition
-------------

The partition is a rectangle with every signal pin on its west edge. The
boundary registers and queues form a strip along that edge, and the four
engines lie side by side behind it, each between its four banks, two mirrored
on its west side and two unmirrored on its east side, so that the macro pins
face the engine logic.

The height holds two banks in each bank column with their halos and the
channel between them. The width follows from the utilization limit of 54% of
the area left by macros and halos. Since the rows are cut at the halos, that
area is the row area, and the placed cell area of 2,239 um2 needs
2,239 / 0.54 = 4,146 um2 of rows. The figures of the following table come from
the partition placement run of commit 52d9c12. They rest on ideal clocks and
a typical-only SRAM view and are estimates. The first estimate was
210 x 100 um for 22,000 cells.

======================================  ==========================================
Item                                    Value
======================================  ==========================================
Banks (``fakeram_256x64``)              16 of 16.72 x 42 um, 11,236 um2
Halos                                   2 um east and west, 1 um north and south
Cells at synthesis                      15,539
Placed cell area, taps included         2,239 um2
Rows (area left by macros and halos)    4,149 um2
Utilization                             54.0%
Partition                               193.86 x 92.34 um
======================================  ==========================================

The bank columns and the pin order are given in the floorplan and clocking
description, Sections 2.2 and 2.3.

8.2 Spine
---------

The spine runs north to south between the columns. Its north end holds the
north port registers and the index units, its south end the south port
registers and the sequence units, and the hub sits at mid-height. Its width
is set by the vertical wires on M5 and M7 at the densest cut, just south of
the hub. That cut carries the wires of the four southern partitions and those
of the south end, which are counted in the following table.

==========  ============================================  =====  ======
Wires       Content                                       Each   Total
==========  ============================================  =====  ======
Shared      Index, sequence, table and configuration      219    219
            buses and ``rst_n``
Control     Valid and grant bits of each partition        4      16
Return      Answers, pointers and status of each          99     396
            partition
Spine end   Data, grants, answers and pointer copies             195
Total                                                            826
==========  ============================================  =====  ======

M5 (48 nm pitch) and M7 (64 nm pitch) give 36.5 vertical tracks per um
together. With 55% of them used for signals, the rest being left for the M7
power straps, the clock tree and detours, the 826 wires need about 41 um. The
spine is 40.5 um wide, a whole number of sites.

8.3 Channels and keep-out
-------------------------

Partition origins lie on a 2.16 um grid in y, common to the rows and the M4
tracks, so every partition pin lands on a top-level track. The plain channel
between partitions of a column is 9.18 um, the widest on that grid below the
limit of 10 um. The 30 x 30 um keep-out of the chip's process and temperature
monitor is a hard placement and routing blockage on M1 to M7, with its east
edge on the spine and its centre midway between ``u_part_w2`` and
``u_part_w3``. The west gap there is 35.10 um, the narrowest on the grid that
leaves 2 um beside the keep-out. It is 25.92 um more than a plain channel, so
``u_part_w3`` and ``u_part_w4`` sit 25.92 um further south than ``u_part_e3``
and ``u_part_e4``.

8.4 Die
-------

A margin of 10.8 um on every side carries the port wiring. The die sizes are
derived in the following table.

====================  ================================  ==========
Dimension             Derivation                        Value
====================  ================================  ==========
Width                 2 x 10.8 + 2 x 193.86 + 40.5      449.82 um
Height, west column   4 x 92.34 + 2 x 9.18 + 35.10      422.82 um
Height                422.82 + 2 x 10.8                 444.42 um
====================  ================================  ==========

The instance placements and the port positions on each edge are given in the
floorplan and clocking description, Section 3.

9 Power
=======

The partition grid uses M1 and M2 rails, M5 straps over the macros and the
logic, and M6 straps as its supply pins. The top joins them from M7 and M8,
with M9 above as its own supply pins. Widths and pitches are given in the
floorplan and clocking description, Sections 2.4 and 3.4. The top is to be fed
from a bump array with each rail's bumps 50 um apart, each bump modelled as
five feed points on the M9 strap under its 16 um pad. The
static IR limit is shared between the levels, whose drops add, as given in
the following table (mV at the typical 0.7 V supply).

=========  =====  ======
Level      Drop   mV
=========  =====  ======
Partition  1%     7
Top        2%     14
Flat       3%     21
=========  =====  ======

The macro power follows from the kit's Liberty view, which charges
1.345 pJ on each clock transition whether the macro reads or not, 2.69 pJ a
cycle or 2.15 mW at 800 MHz. Each bank clock is therefore gated by its bank
select. A table copy makes at most one read per cycle, and for the default
composition its banks take 20% to 28% of the reads, so each copy clocks one
macro per cycle. With the gated clocks the view gave 2.48 mW for the
sixteen macros of a partition under the workload (partition_route_fourth),
below the 4.8 mW that the specification's 1.2 mW per read gives for the four
table reads of a cycle. The partition's power and IR are therefore computed
with 0.3 mW added to each macro, 4.8 mW a partition, on top of the view's
own figure. The view adds 0.129 mW of leakage per macro. These figures rest
on a typical-only macro view and are estimates.

10 Transit and throughput
=========================

Transit is counted from the cycle in which the last bit of an index or
sequence is in the port register, or the whole index or sequence is in the
partition output register. Each gearbox forms its output from its residue
and the incoming word in one register stage. The limit of the specification
is 5 cycles. The following table gives the register stages of each path as
the transit check (``scripts/transit.py``) counts them on the RTL, for a bit
that passes straight through and for one that waits in a gearbox residue for
the next word.

==============================================================  ======  =======
Path                                                            Direct  Residue
==============================================================  ======  =======
North port register, gearbox, hub, partition input register     3       4
Partition output register, hub, gatherer, south port register   3       4
South port register, gearbox, hub, partition input register     3       4
Partition output register, hub, gatherer, north port register   3       4
==============================================================  ======  =======

The transit check traces every data bit of the four streams to each of the
eight partitions and reports ``FIGURE transit_cycles 4``, which is within the
limit with one cycle to spare.

Every engine moves one amplitude per cycle, so 16 engines at 800 MHz carry
12.8 G amplitudes/s in each direction. The four ports are balanced at that
rate, as the following table shows.

==========================  ==========  ======================
Port                        Width       Use at full rate
==========================  ==========  ======================
``amp_out``, ``amp_in``     32 bits     32 bits per cycle
``pl_in``, ``pl_out``       32 bits     24 bits per cycle
==========================  ==========  ======================

11 Sign-off targets
===================

The targets are listed in the following table. "Limit" marks the
specification's limits, and a section number marks a target derived in this
document.

================================================  ==============================  ==========
Target                                            Value                           Source
================================================  ==============================  ==========
Core clock, ``func``                              1.25 ns                         Limit
AXI clock, ``func``                               2.5 ns, from ``clk``            Limit
Scan shift clock                                  10 ns                           Limit
Setup and hold uncertainty                        40 ps, 10 ps                    Limit
Corners                                           setup SS 0.63 V 100 C,          Limit
                                                  hold SS and FF
On-chip variation                                 5%, 10% on typical-only macros  Limit
Top port budgets                                  Section 7.1                     Limit
Partition port budgets                            Section 7.2                     7.2
Hub to partition register balance                 30 ps at both corners,          6.1
                                                  ``make top-clock-report``
Partition hold margin for flat timing             5 ps                            7.2
Flat setup and hold, all eight instances          no negative slack, one          Limit
                                                  partition variant
Transit                                           5 cycles                        Limit
Throughput, each direction                        12.8 G amplitudes/s             Limit
Partition utilization                             54% of area left by macros      Limit
                                                  and halos
Partition pins                                    all on the spine-facing edge    Limit
Channels between partitions                       10 um                           Limit
Keep-out                                          30 x 30 um, fixed               Limit
Routing, partition                                M2 to M6                        Limit
Routing, top                                      M7, power on M8 and M9          Limit
SLVT share                                        32% of cells                    Limit
Static IR drop, partition, top, flat              1%, 2%, 3%                      9
Scan chains                                       16                              Limit
DRC and LVS                                       no class beyond a stock block   Limit
================================================  ==============================  ==========

The balance target is judged by ``make top-clock-report`` on the final top,
which fails when either corner is over 30 ps. The sign-off command's
``clocks`` check does not stand in for it, because at the top it counts only
the top's own registers.
