..
   ============================================================================
   verification.rst  Top-level testbench and its runs
   ============================================================================

================================
Chubut-DM Verification Plan
================================

1 Design
========

The top-level testbench ``chubut_dm_tb`` (``tb/chubut_dm_tb.sv``) places
``chubut_dm`` once, as ``dut``, and drives its ports as the neighbouring
blocks of the chip do. Expected values come from the reference model
``dm_model_pkg`` and from the interface specification, never from the RTL.
The bench uses no hierarchical reference, no DPI and no file, and it
overrides no parameter.

``clk`` runs at the period given by the last plusarg ``+period_ns``. The
bench drives ``axi_clk_en`` as the chip's clock controller does: high in
every other ``clk`` cycle, toggling from time 0 and through every reset. The
AXI master acts on the same phase, so it changes its outputs only after an
``axi_clk`` edge. With ``test_mode`` at 1 the AXI clock gate is open, and the
master and the AXI checks then act on every ``clk`` edge. Inputs change 0.2
of a period after the rising edge of ``clk`` and outputs are read 0.1 of a
period before it. Resets are asserted and released between edges, at a
random fraction of the period.

Each direction has its own scoreboard, which groups the accepted input words
into frames as the block does (interface specification, Section 3.4). A
complete input frame gives the expected output frame from the model, with the
table and composition that the engines run with. Output words are compared in
order, so a lost, repeated or reordered word fails. Output words may leave
before their input frame is complete. A core reset discards the open frames,
and the words that already left for them are then checked against the model
with the missing input words taken as zero, and only if their own input
words had been accepted. The bench counts the sequences in error that the
model finds and compares the count with ERROR_COUNT whenever the block is
idle.

Every run that sets ENABLE first loads all 1,024 rows of the tables through
AXI, zeros beyond the last state included. Each run ends with ``BENCH PASS``
or ``BENCH FAIL``, and every mismatch raises ``$error``. A watchdog fails a run
after 400,000 cycles. ``tb/run.sh`` builds the bench with Verilator, runs
every run in its own process and prints one line per run and a summary.

2 Checks in every run
=====================

The checks of the following table run in every cycle of every run, from the
first edge at which both resets have met an edge of their own clock in
reset. Gate-level runs start from random register values, so outputs mean
nothing before that edge. The RTL's own assertions arm after three
consecutive reset edges of their unit, which the shortest reset gives and a
random start before the testbench's reset does not.

==============================================  ============================================================
Check                                           Rule
==============================================  ============================================================
Core port gates                                 ``pl_in_ready``, ``amp_in_ready``, ``pl_out_valid`` and
                                                ``amp_out_valid`` are 0 from the first ``clk`` edge with
                                                ``core_rst_n`` low up to the fifth edge after its release
AXI port gates                                  ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
                                                ``s_axi_arready`` and ``s_axi_rvalid`` are 0 from the first
                                                ``axi_clk`` edge with ``axi_rst_n`` low up to the fourth
                                                ``axi_clk`` edge after its release
Handshake timing                                Core ready and valid outputs change only at ``clk`` edges,
                                                AXI ones only at ``axi_clk`` edges
Output hold                                     ``pl_out``, ``amp_out``, the write response and the read data
                                                keep valid and data until taken, except inside a reset
AXI write channel                               ``s_axi_awready`` equals ``s_axi_wready``, is 1 only while
                                                both valids are 1, and never while a response is pending
AXI read channel                                ``s_axi_arready`` is 1 only while ``s_axi_arvalid`` is 1 and
                                                no read data is pending
AXI responses                                   OKAY or SLVERR only, none without a request, and by the
                                                second ``axi_clk`` edge after the request was taken (table
                                                writes excepted)
Unknown values                                  No handshake output is unknown, and no data output while
                                                valid
==============================================  ============================================================

With ``test_mode`` at 1 the reset synchronizers pass their ports, so the
gates are checked closed up to the third ``clk`` edge and the second
``axi_clk`` edge after the release. Every answer except that to a table
write must then come on the next ``clk`` edge, since an answer on the second
edge would mean that ``axi_clk`` is still divided.

3 Runs
======

The runs and what each of them checks are given in the following table. The
findings are those of the design review (R1 to R13, C1 and C2).

=========================================  ==================================================================  ==============
Run                                        Checks                                                              Findings
=========================================  ==================================================================  ==============
``+test=workload``                         Default (8, 6, 4, 2) tables, 24 frames each way with every input    R1, R4
                                           valid and every output ready in every cycle. Throughput over 320
                                           amplitude words from the 60th is printed as ``FIGURE match_gamps``
                                           (words leaving ``amp_out``) and ``FIGURE dematch_gamps`` (words
                                           taken on ``amp_in``), and the run fails below 12.8 G amplitudes/s.
                                           ERROR_COUNT is 0 and STATUS shows ACTIVE alone once drained.
``+test=stalls +seed=1``                   Random gaps on both inputs, random and long stalls of both          R4
                                           outputs, then ``amp_out_ready`` and ``pl_out_ready`` held at 0 for
                                           up to 400 cycles four times. 20 frames each way.
``+test=stalls +seed=2 +composition=2``    The same with the (7, 6, 5, 2) tables, with 3% of the sequences in  R4, R9
                                           error, a sequence of twenty 3s (saturated rank) and one of rank
                                           2^30 or more.
``+test=core_reset +seed=3``               ERROR_COUNT cleared by a core reset. Six core resets of the         R3, R6, R7,
                                           minimum length in random traffic, with a word waiting at every      R13, C1
                                           port when the gates open, and the output checked after each. A
                                           40-cycle reset with STATUS showing CORE_RESET and a table write
                                           answered SLVERR. A core reset in each of eight cycles of an ENABLE
                                           write, and in each of twelve cycles after the acceptance of a
                                           table write, with one frame each way after each to show the
                                           configuration and the table contents.
``+test=axi_reset +seed=4``                First, with the block idle, a read of ID held by ``s_axi_rready``   R1, R6, R12,
                                           = 0 and a write held by ``s_axi_bready`` = 0, each met by an AXI    C1, C2
                                           reset asserted between two edges: ``s_axi_bvalid`` and
                                           ``s_axi_rvalid`` must be 0 from 1 ps after the assertion, checked
                                           every 0.125 ns until the release. Then (7, 6, 5, 2) loaded. An AXI
                                           reset of the minimum length one word into a payload frame: the
                                           frames in flight finish with the old
                                           configuration, both inputs stop at a frame boundary, STATUS shows
                                           neither ACTIVE nor BUSY, and every register reads its reset value.
                                           A read and a write presented inside the reset are taken only after
                                           the gates open. Restart with the composition reprogrammed. An AXI
                                           reset in each of eight cycles of a table write, after which the
                                           row must be in every copy.
``+test=joint_reset +seed=5`` and          Both resets at their minimum lengths from power-up, then four       R2, R6
``+test=joint_reset +seed=6``              times in random traffic with an AXI read or write in flight and
                                           the two resets up to two cycles apart. Reset values, ERROR_COUNT
                                           and a restart without reloading the tables after each.
``+test=registers +seed=7``                Reset value of every register, every writable bit both ways, byte   R1
                                           strobes, address bits 1:0 ignored, SLVERR and read data 0 at every
                                           unmapped offset, SLVERR for writes to STATUS and ID, a read and a
                                           write of one register taken on the same edge (old value read),
                                           TABLE_BUSY during a table write, table writes refused while ENABLE
                                           is 1 and in traffic with the table unchanged, configuration
                                           written while running held until the block stops, and ERROR_COUNT
                                           cleared by a write with no strobe.
``+test=enable +seed=8``                   Words offered while stopped are not taken. A single payload word,   R12
                                           then ENABLE cleared: BUSY stays 1, the 14 missing words are still
                                           taken and no more, the block stops, a table write is answered
                                           OKAY, and ENABLE restarts at a frame boundary. The same with a
                                           single amplitude word. ENABLE cleared three times in mid-frame
                                           with inputs always valid, and cleared and set again before the
                                           block has drained.
``+test=invalid +seed=9``                  A frame of sequences with one amplitude too many of each level,     R9
                                           twenty 0s, twenty of each other level, nine 0s then 1s (row 1023),
                                           ranks of 2^30 - 2, 2^30 - 1, 2^30, the root count less 1 and six
                                           more of 2^30 or more. ERROR_COUNT against the model, cleared by a
                                           write, then random errors in 25% of the sequences. Three root rows
                                           whose counts reach 2^32 and more, which both engines must saturate
                                           as the model does.
``+test=test_mode +seed=10``               ``test_mode`` at 1 and ``scan_en`` at 0, with no table loaded and   none
                                           ENABLE at 0. Both resets at their minimum lengths from power-up,
                                           reset values, STATUS 0 and registers written and read back. An AXI
                                           reset with a read and a write waiting, which must be taken on the
                                           third or fourth ``axi_clk`` edge after the release. Four core
                                           resets of the minimum length with STATUS read back to back, where
                                           CORE_RESET must read 1 up to the third ``clk`` edge after the
                                           release and 0 from the fourth. A 40-cycle core reset with STATUS
                                           showing CORE_RESET and a table write answered SLVERR, then OKAY
                                           after the release. Both resets together.
``+test=capacity +seed=11``                Both outputs stalled and both inputs offered at about a third of    none
                                           the full rate. At least the 134 results each way that the queues
                                           and a landing queue hold (126 payload and 168 amplitude words)
                                           must be taken before an input stops, and every word after the
                                           release is checked.
=========================================  ==================================================================  ==============

R5, R8, R10 and R11 are not testbench findings. They are covered by the power
and IR checks, the scan shift simulation, flat timing and the transit check.

4 Readings of the interface specification
=========================================

Where the interface specification is silent or open to two readings, the
bench takes the reading that a user of the block would expect. The
specification should settle the following points.

1. Section 4.4 says that the response follows on the next ``axi_clk`` edge.
   The bench accepts a response that is transferred on the first or the
   second ``axi_clk`` edge after the one that took the request.
2. Section 4.3 answers a table write with SLVERR when a core reset comes
   between acceptance and response. The design can see the reset only from
   the first ``clk`` edge after its assertion. The bench requires SLVERR
   when that edge comes before the edge at which ``s_axi_bvalid`` rises, and
   otherwise accepts either answer. An OKAY must leave the row in every copy,
   which the frame after each case shows.
3. Sections 3.4 and 4.2 do not say what happens to a frame whose remaining
   words never arrive after ENABLE is cleared. The bench expects BUSY to stay
   1 and the port to take the remaining words when they come.
4. The specification gives no capacity of the block. ``+test=capacity``
   requires only that the inputs take the 134 results each way that the
   queues and a landing queue hold while both outputs are stalled, and does
   not check an exact figure.
5. Section 3.3 defines the function by the table rule. For rows that break
   it (counts of 2^32 and more), the bench expects the saturation of the
   reference model.
6. Section 2 says that ``scan_out`` is 0 in functional operation. The bench
   does not check it, because the gate-level runs use the netlist after scan
   insertion, and the statement then depends on how the chains end at the
   port.
7. ERROR_COUNT is cleared only while the block is idle, because errors that
   complete in the two ``clk`` cycles of the clearing write are not counted
   (Section 4.2).

5 Results
=========

The last run of ``tb/run.sh``, on the RTL of commit ``1c88b74`` and the
bench of commit ``f9c9ee1``, which raises the lower bound of
``+test=capacity`` to the 134 results that the queues and a landing queue
hold, gave the results of the following table (Verilator 5.046,
``+period_ns=1.25``). All twelve runs together took 8.6 s of wall time, and
the build takes about a minute and a half. The figures that the logs print
were read from this run's logs and equal those of the run at ``1c88b74``.
Two that the bench does not print, the response up at 6 and 7 cycles in
``+test=axi_reset`` and the 4 STATUS reads of ``+test=registers``, stand
from that run, whose stimulus is the same. At ``1c88b74``, which clears ``s_axi_bvalid`` and
``s_axi_rvalid`` with ``axi_rst_n`` and adds the two held responses to
``+test=axi_reset``, the read case had failed 1 ps into the reset with
``s_axi_rvalid`` at 1 before the RTL change, and the write case, run first
in a copy of the bench, had failed in the same way with ``s_axi_bvalid`` at
1.
No run fails, so the bench has no pending row.

=========================================  ======  ========  ==========================================================
Run                                        Result  Time (s)  Figures and observations
=========================================  ======  ========  ==========================================================
``+test=workload``                         pass    0.7       ``match_gamps`` 12.800, ``dematch_gamps`` 12.800, window
                                                             from 36,680 ns to 37,080 ns (``window_from_ns``,
                                                             ``window_to_ns``)
``+test=stalls +seed=1``                   pass    0.8       400 amplitude and 300 payload words checked
``+test=stalls +seed=2 +composition=2``    pass    0.9       400 amplitude and 300 payload words checked
``+test=core_reset +seed=3``               pass    1.0       1,442 amplitude and 1,147 payload words checked through six
                                                             resets. The first input word after each reset is taken
                                                             at the 9th edge after the release. A reset 0 to 4 cycles
                                                             after a table write is accepted gives SLVERR, 5 to 11
                                                             cycles after gives OKAY.
``+test=axi_reset +seed=4``                pass    0.6       Both held responses fall with resets asserted 64% and 42%
                                                             into a ``clk`` cycle. The read and write presented inside
                                                             the reset are taken at the 6th ``axi_clk`` edge after the
                                                             release. A reset 0 to 7 cycles after a table write is
                                                             accepted abandons the response: at 6 and 7 cycles the
                                                             response is up, and falls with the reset.
``+test=joint_reset +seed=5``              pass    0.7       902 amplitude and 687 payload words checked
``+test=joint_reset +seed=6``              pass    0.7       706 amplitude and 528 payload words checked
``+test=registers +seed=7``                pass    0.9       2 of 4 STATUS reads fall between a table write and its
                                                             answer, both with TABLE_BUSY
``+test=enable +seed=8``                   pass    0.8
``+test=invalid +seed=9``                  pass    0.7       21 sequences in error in the planned frames, counted
                                                             exactly
``+test=test_mode +seed=10``               pass    0.0       The read and write waiting through the AXI reset are taken
                                                             at the 4th edge after the release. One STATUS read falls
                                                             on the 3rd and one on the 4th ``clk`` edge after a core
                                                             release. 414 ns simulated
``+test=capacity +seed=11``                pass    0.6       With both outputs stalled, 130 payload and 174 amplitude
                                                             words are taken before the inputs stop, against at least
                                                             126 and 168
=========================================  ======  ========  ==========================================================

``+test=capacity`` stalls ``pl_out`` and ``amp_out`` and offers both inputs
at about a third of the full rate, so that every engine goes idle between
two of its sequences. Each of the 16 channels has an input and an output
queue of depth 4, and an engine takes a new index or sequence when its
output queue has room for every result in flight (specification, Sections
3.5 and 4.1). A distributor serves the channels in turn and stops only at a
channel whose input queue is full, and the engines of a direction have read
the same number of entries give or take one, in channel order, so once the
inputs stop every input queue holds four entries. Each gatherer's landing
queue holds six results (Section 4.3), which have left the engines. So at
least 16 x (4 + 4) + 6 = 134 indices and 134 sequences have entered the
input queues, and an index of 30 bits and a sequence of 40 need at least
126 payload and 168 amplitude words. The run counts the words taken once
neither input has moved for 600 cycles, then releases the outputs and
checks every word that follows. It bounds the capacity from below and does
not fix it. The bound does not count the words that the port registers, the
gearboxes and the north and south ends hold, which is why the design takes
6 amplitude and 4 payload words more.

A distributor that stops at three entries in some input queues leaves the
count short. The room test of ``dm_sequence_distributor`` with the far
pointer's bits 2 and 0 inverted instead of bit 2 alone, which lets a queue
whose read pointer is odd take three entries and one whose read pointer is
even take five, passed every run against the earlier bound of 160 amplitude
words and now fails this run, with 163 amplitude words taken against at
least 168. The same change in ``dm_index_distributor`` also passed every
run against the earlier bound of 120 payload words, and now fails this run
with 122 payload words against at least 126. Both were run in a copy of the
repository with the RTL changed and this bench, and the RTL of the
repository was not changed.

The bench, coverage and gate-level checks of the sign-off command passed on
the RTL at commit ``5b62679`` with the first eleven runs, and the gate-level
check passes ``+test=test_mode`` on the synthesized and the final netlist
from three random starts and from all ones. The coverage check passes with
100.0% of the lines and 99.7% of the branches of the RTL reached by this
bench alone. The one branch that it misses is the saturation of ERROR_COUNT
in ``dm_run_control``, which the run-control bench reaches. The partition's
own check counts the top-level testbench and the partition's unit bench
(``tests/unit/partition/dm_partition_tb.sv``), which drives the partition's
ports directly and checks in every run that every registered output holds
its reset value from the second edge at which ``rst_n`` is sampled low up to
the first edge after the release (interface specification, Section 6.2).
With ``+test=test_mode`` the partition's coverage reaches 100.0% of its
lines and branches with the top-level testbench alone, and its gate-level
check ran 22 of 22. ``+test=capacity`` was run on the RTL only, in
``tb/run.sh``, in the mutant checks of Section 5.1 and in the coverage
checks of both levels at ``f6da9f4``. These give the same figures as before,
100.0% of the lines and 99.7% of the branches at the top and 100.0% of both
in the partition, by the top-level testbench alone. It was not run at gate
level, because the netlists were not built for this work.

5.1 Mutant checks
-----------------

The sign-off command counts the benches of an ``[[extra_bench]]`` table in a
normal run and leaves them out at a release, so only the top-level
testbench counts at the release bars. A release run also needs the routed
databases, which were not built for this work. The release bars were
therefore reproduced with copies of both configurations that lack their
``[[extra_bench]]`` tables, kept outside the repository and run with
``--only mutants``. The draw and every other setting are those of the
configurations. The normal runs used ``signoff run signoff/chubut_dm.toml
--only design,bench,mutants`` and the same for ``dm_partition.toml``, at
three threads. The figures before the new run (``739f064``) and after it
(``f6da9f4``) are given in the following table, as mutants caught of those
counted.

======================  ========  ========  ========  ===============  ========================
Configuration           Commit    All       Control   Survivors        Replaced
======================  ========  ========  ========  ===============  ========================
Top                     739f064   29 of 30  18 of 20  22, 106, 111     96, 99 proved equivalent
Top                     f6da9f4   30 of 30  18 of 20  106, 111         96, 99 proved equivalent
Top, release bar        739f064   29 of 30  18 of 20  22, 106, 111     96, 99 proved equivalent
Top, release bar        f6da9f4   30 of 30  18 of 20  106, 111         96, 99 proved equivalent
Partition               739f064   30 of 30  19 of 20  109              93 proved equivalent
Partition               f6da9f4   30 of 30  19 of 20  109              93 set aside
Partition, release bar  739f064   28 of 30  18 of 20  14, 25, 91, 109  93 proved equivalent
Partition, release bar  f6da9f4   28 of 30  18 of 20  14, 25, 91, 109  93 set aside
======================  ========  ========  ========  ===============  ========================

The release runs of both levels gave SIGNOFF PASS at release 1.0 (the top at
``21ce2fc`` and the partition at ``d444396``, on the release databases) and
at release 1.1 (``dbfe21d``, release_1_1). A mutant that is proved
equivalent or set aside is replaced by the next one of the draw. The
partition's mutant 93 is replaced in every run above, and the mutant that
takes its place is caught. Release 1.1 counted it as a survivor and gave 17
of 20 in control logic (Section 5.3).

5.2 Survivors at the release bars
---------------------------------

Every mutant that survives at a release bar is given in the following
table with the run that now catches it, or with the reason, stated below the
table, why no sequence at the block's ports can tell it from the design. The
partition's mutants act in all eight copies, and the top's in the copy
named.

=========  ==========================================================  ==============================================
Mutant     Change                                                      Outcome
=========  ==========================================================  ==============================================
Top 22     ``dm_dematcher`` of ``u_part_e3`` engine 0 counts           Caught by ``+test=capacity``, which took 155
           ``walk_active`` as 1 in ``in_flight``, so an idle engine    amplitude words against at least 168
           counts one sequence too many
Top 106    The sequence queue (``dm_queue``) of ``u_part_e3`` engine   Reason A
           0 takes a write while full
Top 111    ``dm_part_port`` of ``u_part_w3`` loads ``dseq_valid_q``    Reason B
           from the pin while in reset
Part 14    ``dm_part_port`` loads ``didx_wptr`` from the queue while   Reason B. The unit bench catches it
           in reset
Part 25    ``dm_matcher`` of engine 0 loads ``choose_active`` from     Reason B. The unit bench catches it
           ``fetch_active`` while in reset
Part 91    The index queue (``dm_queue``) of engine 1 takes a write    Reason C. The unit bench catches it
           while full
Part 93    The dematcher output queue (``dm_queue``) of engine 1       Reason A. Counted only when its proofs run out
           takes a write while full                                    of time (Section 5.3)
Part 109   ``dm_dematcher`` of engine 0 also reads the row of a step   Reason D
           with amplitude 0
=========  ==========================================================  ==============================================

Reason A. An engine writes its output queue only with a result that it
started while its room check passed. In ``dm_matcher`` the queue's count
plus ``fetch_active`` plus ``choose_active``, one for each sequence in the
loop, rises by one only on an edge at which ``starting`` is 1, which
``room`` allows only while that sum is at most 3, and falls with each read.
The sum is therefore at most 4 after the reset, which clears all its terms
on one edge, and ``sequence_write``, which comes from a slot with
``choose_active`` at 1, never meets a count of 4. In ``dm_dematcher`` the
sum is the count plus ``walk_active``, ``value_active && value_last`` and
``sum_done``, and ``index_write`` is ``sum_done``, so the same holds. A
write to a full output queue occurs at no input sequence, neither at the
block's ports nor at the partition's. The partition's mutant 93 was proved
equivalent in both runs at ``739f064``.

Reason B. The mutant changes the register only on edges at which the
partition's reset register (``reset`` in ``dm_part_port``) is 1, and loads
there what the design loads outside reset. On the first such edge the
queue pointers and ``fetch_active`` take their reset values, and the hub
register that drives the ``dseq_valid`` pins (``dm_hub``) takes 0, since
its own reset register takes ``core_stage_rst_n`` on the same edge as the
partition's. From the second edge in reset the mutant therefore loads the
same 0 as the design, and the difference outlives the reset only if the
partition logic is in reset on a single edge. In ``func`` the reset
synchronizer (``dm_reset_sync``) keeps its output low for the two edges
after any release of ``core_rst_n``, so every later stage sees at least two
edges. With ``test_mode`` at 1 it passes ``core_rst_n``, and an assertion of
the minimum 2 cycles (specification, Section 6.3) spans two edges. No reset
that meets the specification shows these mutants at the block's ports. The
unit bench drives ``rst_n`` directly and reads the outputs from the second
edge in reset, where 14 and 25 show. A queue entry that the stale value
writes while the pointers are held in reset lies outside the pointers and
is written again before it is read.

Reason C. ``dm_index_distributor`` writes a channel's queue only while its
own write pointer and its copy of the read pointer show room. The copy lags
the queue's read pointer, and the distributor's pointer leads the queue's
write pointer by the writes in flight, so a write always lands in a queue
with room (specification, Section 4.1). A core reset clears the
distributor's pointers, the hub's ``idx_valid`` and the partition's
``idx_valid_q`` and pointers on the same edge, so no write in flight
outlives it. A write to a full matcher input queue occurs at no sequence of
the block's ports. At the partition's ports such a write is dropped
(interface specification, Section 6.2), and the unit bench's
``+test=boundary`` checks it.

Reason D. ``dm_dematcher`` reads the row only for amplitudes 1 to 3
(``read_enable``), since level 0 adds nothing to the rank. The row reaches
the value register only through ``field`` in the next cycle, and ``field``
is 0 while ``walk_amplitude`` is 0, which is exactly the cycle after a
level-0 step. A step with amplitude 1 to 3 reads its own row in both
designs, and in ``dm_table`` a table write takes the address before any
read. The extra read changes only the bank's select, clock and output,
which no output uses. Each copy still makes at most one read per cycle, the
rate that the power figure of Section 9 assumes.

5.3 Mutant 93
-------------

The draw does not explain the difference between the releases. The sign-off
command draws 90 mutants over all modules and 60 in control logic, three
times the 30 and 20 that it needs, and numbers them in that order, so
numbers 90 to 149 are the control draw. A mutant's rank follows from the
seed (0 without ``--seed``), the draw, the nearest named signal that it
feeds, its cell type and its source text. Neither the benches nor
``--release`` enter it. The design's files are unchanged from ``d444396`` to
``dbfe21d``, since the RTL is frozen at ``f83a9e8``. The release records do
not give the version of the sign-off command, but the runs of Section 5.1,
on signoff 1.6d, give the same numbers to the same changes as both releases
(14, 25, 91, 93 and 109 in the partition, 22, 106 and 111 at the top), so
the draw has not moved. Mutant 93, the fourth of the control draw, is tried
in every run.

Whether it is counted depends on proofs with a time limit. A mutant that no
run catches is first followed through the design by a model checker (ABC
``pdr``), once with the assumptions that a macro with a kit RAM's pins is
such a RAM and that scan stays off, and once without them. Each try may use
8 s of processor time plus 1 s for each MB of model, 10 s for the partition.
Proved without the assumptions, the mutant is equivalent. Proved only with
them, it is set aside. Both are replaced by the next mutant of the draw and
are not counted. A mutant that neither these tries nor the equivalence proof
(``dprove``, 20 s) settles is a survivor and is counted.

The proof without assumptions takes mutant 93 close to its limit, as the
logs of the runs in the following table show. ABC reports the time of the
proof alone, while the limit counts the whole process.

====================================  =================  ======================  =========================
Run                                   Verdict            Proof with assumptions  Proof without assumptions
====================================  =================  ======================  =========================
``d444396``, normal and release       not listed         not kept                not kept
``dbfe21d``, normal                   set aside          not kept                not kept
``dbfe21d``, release (release_1_1)    survivor, counted  not kept                not kept
``739f064``, normal                   proved equivalent  proved in 4.32 s        proved in 8.98 s
``739f064``, release bar              proved equivalent  proved in 4.41 s        proved in 8.95 s
``f6da9f4``, normal                   set aside          proved in 4.42 s        cut at 9.69 s
``f6da9f4``, release bar              set aside          proved in 5.07 s        cut at 9.61 s
====================================  =================  ======================  =========================

The same proof on the same model ended in time at ``739f064`` and was cut at
``f6da9f4``, whose bench change does not enter the model. The machine's load
average read 4.8 to 5.3 around the first runs and 8.6 to 10.5 around the
later ones, with a layout flow on the other cores, and the proof with
assumptions took up to 5.07 s against 4.32 to 4.41 s. Release 1.1 ran beside
other jobs and took 3 h 0 min against 2 h 10 min for release 1.0. Its
reports were not kept, so whether both tries ran out of time there or the
analysis did not run at all is not known. Either way mutant 93 is counted
only when the proofs do not finish, and no bench can catch it (Reason A). At
release 1.1 it lowered the partition's control figure from 18 to 17 of 20,
still above the bar of 14.

6 Not checked
=============

Only ``+test=test_mode`` sets ``test_mode``, and it loads no table and moves
no data, so no run moves data while the bank clock gates are open. No run
sets ``scan_en``. The bench does not check the block after a core
reset shorter than the minimum length, and it takes no throughput figure
under stalls. No run stops the outputs at a point where every input queue
of a direction has an even read pointer, the only case in which the
distributor change of Section 5 writes a fifth entry into a full queue, so
no run shows the sequence that the queue then drops. The capacity run
catches that change by the entries that it leaves out instead. The gate-level runs of the sign-off command pass on the
partition's synthesized and final netlists from three random
starts and from all ones (partition_route_third).
