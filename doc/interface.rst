..
   ============================================================================
   interface.rst  Ports, registers and protocols of Chubut-DM
   ============================================================================

=====================================
Chubut-DM Interface Specification
=====================================

1 Overview
==========

Chubut-DM has four valid/ready streams, an AXI4-Lite register port, a clock,
an AXI clock phase input, two resets and scan. The matcher direction takes
payload on ``pl_in`` and delivers amplitudes on ``amp_out``. The dematcher
direction takes amplitudes on ``amp_in`` and delivers payload on ``pl_out``.
Everything in this document can be observed at the top ports, except
Section 6, which describes the boundary of the hardened partition
``dm_partition`` for integration and for the partition's own tests.

A transfer on a stream takes place at a rising edge of ``clk`` at which both
``valid`` and ``ready`` are 1. A source holds ``valid`` and the data until the
transfer. ``ready`` may fall and rise in any cycle. Every output of the block is
driven by a register or by a register and a reset gate (Section 5), and
``s_axi_bvalid`` and ``s_axi_rvalid`` fall as soon as ``axi_rst_n`` falls
(Section 5.2).

2 Top ports
===========

The following table lists the ports of ``chubut_dm``. Budgets are in
Section 7 of the specification.

================  =====  =====  =====  ====================================================
Port              Dir    Width  Edge   Function
================  =====  =====  =====  ====================================================
clk               in     1      west   Core clock, 800 MHz in ``func``, 100 MHz in ``shift``
axi_clk_en        in     1      west   AXI clock phase, 1 in every other ``clk`` cycle
core_rst_n        in     1      west   Core reset, active low, asynchronous assertion
axi_rst_n         in     1      west   AXI reset, active low, asynchronous assertion
scan_en           in     1      west   Scan shift enable
test_mode         in     1      west   Test mode, opens every clock gate
scan_in           in     16     west   Scan chain inputs
scan_out          out    16     west   Scan chain outputs
pl_in_valid       in     1      north  Payload word valid
pl_in_ready       out    1      north  Payload word accepted
pl_in_data        in     32     north  Payload word
pl_out_valid      out    1      north  Recovered payload word valid
pl_out_ready      in     1      north  Recovered payload word accepted
pl_out_data       out    32     north  Recovered payload word
amp_out_valid     out    1      south  Amplitude word valid
amp_out_ready     in     1      south  Amplitude word accepted
amp_out_data      out    32     south  Amplitude word, 16 amplitudes
amp_in_valid      in     1      south  Received amplitude word valid
amp_in_ready      out    1      south  Received amplitude word accepted
amp_in_data       in     32     south  Received amplitude word
s_axi_awvalid     in     1      east   AXI4-Lite write address channel
s_axi_awready     out    1      east
s_axi_awaddr      in     8      east
s_axi_wvalid      in     1      east   AXI4-Lite write data channel
s_axi_wready      out    1      east
s_axi_wdata       in     32     east
s_axi_wstrb       in     4      east
s_axi_bvalid      out    1      east   AXI4-Lite write response channel
s_axi_bready      in     1      east
s_axi_bresp       out    2      east
s_axi_arvalid     in     1      east   AXI4-Lite read address channel
s_axi_arready     out    1      east
s_axi_araddr      in     8      east
s_axi_rvalid      out    1      east   AXI4-Lite read data channel
s_axi_rready      in     1      east
s_axi_rdata       out    32     east
s_axi_rresp       out    2      east
================  =====  =====  =====  ====================================================

The ``s_axi_*`` ports are on ``axi_clk``. Every other port except ``clk`` and
the two resets is on ``clk``. ``scan_out`` is 0 in functional operation.

3 Data formats and ordering
===========================

3.1 Payload and indices
-----------------------

Payload is a bit stream taken least significant bit first from each 32-bit
word. Index *j* holds stream bits 30\ *j* to 30\ *j* + 29, with stream bit
30\ *j* in index bit 0. A frame is 15 payload words, which carry exactly 16
indices.

3.2 Amplitudes and sequences
----------------------------

An amplitude is a 2-bit level from 0 to 3. An amplitude word holds 16
amplitudes, amplitude *i* of the word in bits 2\ *i* + 1 to 2\ *i*, and the
amplitude stream takes them from bit 0 upwards. Sequence *j* holds amplitudes
20\ *j* to 20\ *j* + 19 of the stream. Amplitude *k* of a sequence is the
*k*-th decision of the unranking, starting at the root. A frame is 16
sequences, which fill exactly 20 amplitude words.

3.3 Matching and dematching
---------------------------

Index *j* of a frame on ``pl_in`` becomes sequence *j* of the corresponding
frame on ``amp_out``. Sequence *k* of a frame on ``amp_in`` becomes index *k*
of the corresponding frame on ``pl_out``. Both directions keep the order of
their stream across frames, and the two directions are independent. The
function of an index and of a sequence is defined by the table rule, the
unranking and the ranking of the specification, Section 3. A received sequence
that does not have the programmed composition, or whose rank is 2^30 or more,
still gives an index (the low 30 bits of the rank) and increments
``ERROR_COUNT``.

3.4 Frame boundaries
--------------------

Each direction counts its input words modulo the frame length (15 words on
``pl_in``, 20 words on ``amp_in``). A direction is at a frame boundary when
that count is 0. The count is 0 after a core reset. Outputs keep the same
framing, so ``pl_out`` and ``amp_out`` also complete whole frames once their
input frames are complete. A partial frame at an input waits for its remaining
words. It is never padded, and it is discarded only by a core reset.

4 Registers
===========

4.1 Map
-------

The registers are 32 bits wide and word aligned. Address bits 1:0 are
ignored. The following table gives the map. Access RW registers honour
``s_axi_wstrb`` byte by byte. A write to TABLE_WRITE or ERROR_COUNT acts
whatever its strobes.

=======  =============  ======  ============  =====================================================
Offset   Name           Access  Reset         Contents
=======  =============  ======  ============  =====================================================
0x00     CTRL           RW      0x00000000    Bit 0 ENABLE
0x04     STATUS         RO      see 4.2       Bit 0 ACTIVE, bit 1 BUSY, bit 2 CORE_RESET, bit 3 TABLE_BUSY
0x08     COMPOSITION    RW      0x02040608    N0 in 4:0, N1 in 12:8, N2 in 20:16, N3 in 28:24
0x0C     ROOT           RW      0x000003B0    Root address in 9:0
0x10     WEIGHT01       RW      0x000F0069    W0 in 9:0, W1 in 25:16
0x14     WEIGHT23       RW      0x00010003    W2 in 9:0, W3 in 25:16
0x18     TABLE_DATA_LO  RW      0x00000000    Row bits 31:0 for the next table write
0x1C     TABLE_DATA_HI  RW      0x00000000    Row bits 62:32 in 30:0
0x20     TABLE_WRITE    WO      reads 0       Row address in 9:0, a write commits one row
0x24     ERROR_COUNT    RO/W    0x00000000    Received sequences in error, 15:0, saturating
0x28     ID             RO      0x444D0102    0x444D, version 0x01, ENGINE_PAIRS in 7:0
=======  =============  ======  ============  =====================================================

Bits that the table does not name read 0 and ignore writes. The reset values
of COMPOSITION, ROOT and the weights are those of the default composition
(8, 6, 4, 2). A read or write of any other offset, and a write to STATUS or
ID, is answered with SLVERR and has no effect. A read of an unmapped offset
returns 0.

4.2 Fields
----------

ENABLE
  Requests operation. The block starts when ENABLE is 1 and the datapath is
  idle (Section 4.3). Clearing it lets each direction finish its frame in
  flight, after which both inputs stop accepting words and the datapath
  drains. If ENABLE is set again while ACTIVE is still 1, the run goes on
  with its configuration copy, and an input's ``ready`` can rise one ``clk``
  cycle after the write.

ACTIVE
  The core domain is running from its configuration copy. Both input streams
  may accept words only while ACTIVE is 1. An input's ``ready`` rises at the
  earliest one ``clk`` cycle after ACTIVE. Because each input port registers
  its ``ready``, an input can still take the first word of one new frame in
  the ``clk`` cycle after the edge that takes a write clearing ENABLE. That
  frame is then completed like any frame in flight.

BUSY
  The datapath holds a word, an index, a sequence or a pending table row
  anywhere from the input port registers to the output port registers, both
  included. While CORE_RESET is 1, BUSY may read either value.

CORE_RESET
  The core domain is in reset or its port gates are closed (Section 5).

TABLE_BUSY
  A table write has been accepted and has not been answered.

N0 to N3, ROOT, W0 to W3
  The composition, the root address and the child weights. Software programs
  them as the specification's table rule gives them for the composition in
  use. The engines read a copy of these fields that is loaded in every cycle
  in which ACTIVE is 0 and the datapath is idle, and held otherwise. A change
  while ACTIVE is 1 therefore takes effect only after the block has stopped
  and drained.

TABLE_DATA_LO, TABLE_DATA_HI, TABLE_WRITE
  A write to TABLE_WRITE writes the 63-bit row held in TABLE_DATA_HI and
  TABLE_DATA_LO at the given row address of all 32 table copies. Bit 63 of the
  stored row is 0.

ERROR_COUNT
  Counts the received sequences that had a composition error or a rank of
  2^30 or more, and stops at 0xFFFF. It belongs to the core domain, so a core
  reset clears it and an AXI reset does not. A write of any value clears it.
  Errors that complete in the two ``clk`` cycles of the clearing write are
  not counted.

4.3 Table writes
----------------

A table write is accepted only while ENABLE is 0, ACTIVE is 0, the datapath
is idle and the core domain is out of reset. It is then broadcast to every
partition, and the write response (OKAY) is returned once the row has passed
the input register of every partition. The row is in the macros one cycle
later, before any later access can start the datapath. A table write that
finds any of these conditions false is answered with SLVERR and writes
nothing. A core reset between acceptance and response gives SLVERR, and the
row may then be written in some copies and not in others, so software writes
it again. An AXI reset during a table write abandons the response. The row is
still written in every copy unless a core reset also intervenes.

Every row of every copy must be written before ENABLE is set. Rows beyond the
last state of the composition are written with 0.

4.4 AXI4-Lite behaviour
-----------------------

The port takes one write and one read at a time. ``s_axi_awready`` and
``s_axi_wready`` are registers and are 1 together: they rise for one
``axi_clk`` cycle on the edge after one at which both ``s_axi_awvalid`` and
``s_axi_wvalid`` are 1 and no write response is pending, so the address and
data of a write are always taken on the same edge, the second at the
earliest. The response is presented from the edge that takes the write, so
the master can take it on the next ``axi_clk`` edge, except for an accepted
table write, whose response waits for the broadcast. A refused table write is
answered like any other write. ``s_axi_arready`` is a register too: it rises
for one cycle on the edge after one at which ``s_axi_arvalid`` is 1 and no
read data is pending, so a read is taken on the second edge at the earliest.
The read data is presented from the edge that takes the read, in the same
way as a write response. A read returns the registers and status bits as
they stand just before the edge that takes it. ``s_axi_bresp`` and
``s_axi_rresp`` are 0 (OKAY) or 2 (SLVERR).

A read and a write taken on the same ``axi_clk`` edge are independent. When
they name the same register, the read returns the value from before the
write.

5 Clocks and resets
===================

5.1 AXI clock
-------------

``axi_clk`` is ``clk`` passed through a clock gate whose enable is
``axi_clk_en``. The chip's clock controller drives ``axi_clk_en`` high in
every other ``clk`` cycle and makes the AXI master's clock from the same
signal, so the AXI clock of the block and of the master have the same phase.
``axi_clk_en`` must toggle whenever ``clk`` runs, including while either reset
is asserted. In ``shift`` mode ``test_mode`` opens the gate.

Signals between the two domains are timed as synchronous paths. A core-domain
signal that the AXI domain reads is held for at least two ``clk`` cycles.

5.2 Reset sequence
------------------

Each reset port is asserted asynchronously at a two-flop synchronizer of its
own clock and released through it synchronously. Behind the synchronizer the
domain's logic has synchronous reset, fed through further register stages so
that every register of the domain, in the spine and in the partitions, sees
the reset on the same edge. The following table counts the edges of each
domain's own clock, edge 1 being the first edge at which the stage behind the
synchronizer samples the synchronizer's new output.

=========================================  ==================  ====================
Event                                      Core domain (clk)   AXI domain (axi_clk)
=========================================  ==================  ====================
Port gates close, after edge               1                   1
First edge at which the logic is reset     4                   3
Port gates open, after edge                3                   2
First edge of normal operation             4                   3
=========================================  ==================  ====================

The port gates are registers, so every ``ready`` and ``valid`` output changes
only at an edge of its own clock, with one exception: ``s_axi_bvalid`` and
``s_axi_rvalid`` are also cleared by the AXI synchronizer's output, so they
fall as soon as ``axi_rst_n`` falls, between edges, and stay 0 until the AXI
gates open, as the AMBA AXI protocol specification, Section A3.1.2, asks of a
slave during reset. A response waiting for its ``ready`` is then dropped. Both
still rise only at an ``axi_clk`` edge. The gates close before the logic behind
them enters reset, and a transfer that is taken in the cycles between is
discarded by the reset. No port accepts a transfer while the logic behind it
is in reset. The core gates close ``pl_in_ready``, ``pl_out_valid``,
``amp_out_valid`` and ``amp_in_ready``. The AXI gates close
``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready`` and
``s_axi_rvalid``.

The minimum assertion of ``core_rst_n`` is 2 ``clk`` cycles and that of
``axi_rst_n`` is 2 ``axi_clk`` cycles (4 ``clk`` cycles). The specification,
Section 6, derives both.

5.3 Effects of each reset
-------------------------

A core reset alone clears every core-domain register in the spine and in the
partitions: queues, engines, gearboxes, port registers, the configuration copy,
ACTIVE and ERROR_COUNT. Partial frames are discarded. A core reset can cut an
output frame short. The first output word after the reset starts a new frame.
The register file keeps its contents, so the block starts again when the
reset ends if ENABLE is 1 and the tables are loaded. The table contents are
kept.

An AXI reset alone clears the register file to its reset values, so ENABLE
becomes 0. The core domain finishes the frame in flight in each direction with
its configuration copy, stops accepting words and drains.

Both resets together clear both domains. The tables must then be loaded again
only if software changes the composition. The macros keep their contents.

6 Partition boundary
====================

6.1 Ports
---------

``dm_partition`` has the parameter ENGINE_PAIRS (2 in this design, P below).
Engine *e* of a stream is engine ``e`` of that kind in the partition. The
following table gives the ports. Every input and output except ``clk``,
``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` passes one register
right behind its pin.

==================  =====  ======  ======================================================
Port                Dir    Width   Function
==================  =====  ======  ======================================================
clk                 in     1       Core clock
rst_n               in     1       Synchronous reset, registered at the pin
scan_en             in     1       Scan shift enable
test_mode           in     1       Test mode, opens the bank clock gates
scan_in             in     2       Scan chain inputs
scan_out            out    2       Scan chain outputs
idx_valid           in     1       Write ``idx_data`` into a matcher input queue
idx_engine          in     1       Matcher of the write
idx_data            in     30      Index
idx_rptr            out    3P      Read pointer of each matcher input queue
seq_grant           in     1       Read one sequence from a matcher output queue
seq_grant_engine    in     1       Matcher of the grant
seq_valid           out    1       Sequence answer
seq_data            out    40      Sequence, 0 when ``seq_valid`` is 0
seq_wptr            out    3P      Write pointer of each matcher output queue
dseq_valid          in     1       Write ``dseq_data`` into a dematcher input queue
dseq_engine         in     1       Dematcher of the write
dseq_data           in     40      Received sequence
dseq_rptr           out    3P      Read pointer of each dematcher input queue
didx_grant          in     1       Read one index from a dematcher output queue
didx_grant_engine   in     1       Dematcher of the grant
didx_valid          out    1       Index answer
didx_data           out    30      Index, 0 when ``didx_valid`` is 0
didx_wptr           out    3P      Write pointer of each dematcher output queue
tbl_valid           in     1       Write one row into every table copy
tbl_addr            in     10      Row address
tbl_data            in     63      Row
cfg_root            in     10      Root address
cfg_weight          in     40      W0 in 9:0 up to W3 in 39:30
cfg_count           in     20      N0 in 4:0 up to N3 in 19:15
stat_busy           out    1       A queue holds an entry or an engine is running
stat_error          out    P       Pulse per dematcher for an index delivered in error
==================  =====  ======  ======================================================

Pointer fields are 3 bits per engine, engine 0 in bits 2:0. A pointer is a
ring-buffer position in bits 1:0 with a wrap bit in bit 2, so a queue is empty
when its pointers are equal and full when they differ only in bit 2.

6.2 Timing of the boundary
--------------------------

All cycle numbers below count from the edge at which the partition's input
register takes the request (cycle 0).

The following table gives the effect of each request.

======================  ===========================================================================
Request                 Effect
======================  ===========================================================================
idx_valid, dseq_valid   The entry is written at the write pointer of the named queue at the end
                        of cycle 0, and the write pointer advances. A write to a full queue is
                        dropped.
seq_grant, didx_grant   At the end of cycle 0 the output register takes the entry at the read
                        pointer of the named queue with ``valid`` = 1, and the read pointer
                        advances. A grant to an empty queue gives ``valid`` = 0 and moves no
                        pointer.
tbl_valid               The row is written into every table copy at the end of cycle 0.
rst_n = 0               Every other partition register takes its reset value at the end of
                        cycle 0. A request taken on the same edge as the first ``rst_n`` = 1 is
                        discarded.
======================  ===========================================================================

With ENGINE_PAIRS = 1 a write naming engine 1 is dropped and a grant naming
engine 1 is answered with ``valid`` = 0. ``stat_error`` pulses one cycle
before the pointer output shows the index that it belongs to.

The pointer outputs show the queue pointers one cycle late, and
``stat_busy`` shows the queues and engines one cycle late in the same way. A
queue is full or empty as it stands in cycle 0, before the engine's own access
at the end of that cycle. Without a grant,
``seq_valid``, ``seq_data``, ``didx_valid`` and ``didx_data`` are 0, so the
top can merge the answers of the eight partitions with an OR. ``cfg_*`` must
be stable from two cycles before any engine starts until every engine is idle.
A table write must not overlap the reads of a running engine.

6.3 Flow control across the boundary
------------------------------------

The spine owns the write side of each input queue and the read side of each
output queue. It keeps its own pointer for that side and a copy of the far
pointer, taken from the pointer outputs through one top-level register, so the
copy lags by two cycles. The spine writes an input queue only when its own
write pointer and the copy of the read pointer show room, and grants an output
queue only when its own read pointer and the copy of the write pointer show an
entry. A stale copy only makes a queue look fuller or emptier than it is, so
writes to a full queue and grants to an empty one never happen in operation.

An engine takes a new index or sequence only when its output queue has room
for every sequence or index that it holds in flight, so an engine never
stalls once it has started.
