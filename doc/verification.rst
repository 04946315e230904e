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
``+test=axi_reset +seed=4``                (7, 6, 5, 2) loaded. An AXI reset of the minimum length one word    R1, R6, R12,
                                           into a payload frame: the frames in flight finish with the old      C1, C2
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
4. The specification gives no capacity of the block, so no run checks how
   many words the inputs take while both outputs are stalled.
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

The last run of ``tb/run.sh``, on the RTL frozen at ``f83a9e8`` with the
bench that adds ``+test=test_mode``, gave the results of the following table
(Verilator 5.046, ``+period_ns=1.25``). All eleven runs together took 5.7 s
of wall time, and the build takes about a minute. No run fails, so the bench
has no pending row. The observations of the first ten runs were read on the
run at ``d848674`` and not read again. Those runs pass unchanged.

=========================================  ======  ========  ==========================================================
Run                                        Result  Time (s)  Figures and observations
=========================================  ======  ========  ==========================================================
``+test=workload``                         pass    0.5       ``match_gamps`` 12.800, ``dematch_gamps`` 12.800, window
                                                             from 36,680 ns to 37,080 ns (``window_from_ns``,
                                                             ``window_to_ns``)
``+test=stalls +seed=1``                   pass    0.6       400 amplitude and 300 payload words checked
``+test=stalls +seed=2 +composition=2``    pass    0.6       400 amplitude and 300 payload words checked
``+test=core_reset +seed=3``               pass    0.6       1,442 amplitude and 1,147 payload words checked through six
                                                             resets. The first input word after each reset is taken
                                                             at the 9th edge after the release. A reset 0 to 4 cycles
                                                             after a table write is accepted gives SLVERR, 5 to 11
                                                             cycles after gives OKAY.
``+test=axi_reset +seed=4``                pass    0.6       The read and write presented inside the reset are taken at
                                                             the 6th ``axi_clk`` edge after the release. A reset 0 to 5
                                                             cycles after a table write is accepted abandons the
                                                             response, 6 and 7 cycles after come after the answer.
``+test=joint_reset +seed=5``              pass    0.5       902 amplitude and 687 payload words checked
``+test=joint_reset +seed=6``              pass    0.5       706 amplitude and 528 payload words checked
``+test=registers +seed=7``                pass    0.6       2 of 4 STATUS reads fall between a table write and its
                                                             answer, both with TABLE_BUSY
``+test=enable +seed=8``                   pass    0.6
``+test=invalid +seed=9``                  pass    0.5       21 sequences in error in the planned frames, counted
                                                             exactly
``+test=test_mode +seed=10``               pass    0.0       The read and write waiting through the AXI reset are taken
                                                             at the 4th edge after the release. One STATUS read falls
                                                             on the 3rd and one on the 4th ``clk`` edge after a core
                                                             release. 414 ns simulated
=========================================  ======  ========  ==========================================================

The bench, mutant, coverage and gate-level checks of the sign-off command
(``signoff run signoff/chubut_dm.toml --only bench``, ``--only mutants``,
``--only coverage`` and ``--only gatesim``) pass on the RTL at commit
``5b62679`` with all eleven runs. The gate-level check passes
``+test=test_mode`` on the synthesized and the final netlist from three random
starts and from all ones. The runs catch 29 of the 30 mutants drawn over all
modules and 18 of the 20 drawn in control logic, and two more in control
logic are proved equivalent. The ``+test=test_mode`` run catches the inverted
``test_mode`` path of the AXI reset synchronizer, which survived without it.
The coverage check passes with 100.0% of the lines and 99.7% of the branches
of the RTL reached by this bench alone. The one branch that it misses is the
saturation of ERROR_COUNT in ``dm_run_control``, which the run-control bench
reaches. ``signoff run signoff/chubut_dm.toml --release`` at ``21ce2fc``, on
the release databases, gives SIGNOFF PASS and leaves the same three
survivors, which are listed in the following table with the reason that no
run reaches them.

================================================  ==========================================================
Survivor                                          Reason
================================================  ==========================================================
One extra sequence counted in flight in a         It only lowers the capacity of the engine under a stalled
dematcher                                         ``pl_out``, which the specification does not give
                                                  (Section 4, item 4)
A write to a full queue not dropped               The spine never writes a full queue (interface
                                                  specification, Section 6.3)
Partition boundary register of ``dseq_valid``     Its stale value lands while the queue is still in reset,
without reset                                     since the minimum core reset holds the logic for two edges
================================================  ==========================================================

The partition's own mutant check (``signoff run signoff/dm_partition.toml``)
counts the top-level testbench and the partition's unit bench
(``tests/unit/partition/dm_partition_tb.sv``), which drives the partition's
ports directly. The unit bench checks in every run that every registered
output holds its reset value from the second edge at which ``rst_n`` is
sampled low up to the first edge after the release, as the interface
specification, Section 6.2, gives for a reset of any length. With both
benches the check catches all 30 mutants drawn over all modules and 19 of
the 20 drawn in control logic, and one more is set aside by the sign-off
command's rule. The partition's list of runs holds ``+test=test_mode`` too,
and with it the coverage check reaches 100.0% of the partition's lines and
branches with the top-level testbench alone, the ``test_mode`` arm of the
reset synchronizer included (``signoff run signoff/dm_partition.toml --only
bench,mutants,coverage,gatesim``, which passes all four checks and runs the
gate-level check 22 of 22). ``signoff run signoff/dm_partition.toml
--release`` at ``d444396``, which holds this run, gives SIGNOFF PASS on the
release databases and leaves the same four survivors as before it. At
release 1.1 (dbfe21d, release_1_1) it gives SIGNOFF PASS again and leaves a
fifth, mutant 93: the same fault as the second row in the other engine's
dematcher input queue (a write to a full ``didx`` queue not dropped). The
normal run of the same commit sets that mutant aside by the sign-off
command's rule and draws another, and the runs at ``d444396`` did not list
it. Why it is drawn and counted at this release and not at the earlier one
was not traced. At a release only the top-level testbench counts, and these
mutants survive. They are listed in the following table.

==============================================  ===========  ==========================================================
Survivor                                        Unit bench   Reason that no run of the top-level testbench reaches it
==============================================  ===========  ==========================================================
A dematcher also reads the table row of a       survives     The specification does not require that read to be
level-0 step                                                 skipped. Each copy still reads at most once a cycle, the
                                                             rate that the power figure of Section 9 assumes
A write to a full matcher input queue not       caught       The spine never writes a full queue (interface
dropped                                                      specification, Section 6.3)
A write to a full dematcher input queue not     set aside    As above
dropped (release 1.1 only)
A pointer output register (``didx_wptr``)       caught       The minimum core reset holds the partition logic in
without reset                                                reset for at least three edges (specification,
                                                             Section 6.3), and the register is overwritten then
A matcher pipeline valid (``choose_active``)    caught       As above
without reset
==============================================  ===========  ==========================================================

The mutant that is set aside lets a full dematcher output queue take a
write. No input can cause that write, because an engine starts a sequence
only when its output queue has room for every result in flight
(specification, Section 3.5).

6 Not checked
=============

Only ``+test=test_mode`` sets ``test_mode``, and it loads no table and moves
no data, so no run moves data while the bank clock gates are open. No run
sets ``scan_en``. The bench does not check the block after a core
reset shorter than the minimum length, and it takes no throughput figure
under stalls. The gate-level runs of the sign-off command pass on the
partition's synthesized and final netlists from three random
starts and from all ones (partition_route_third).
