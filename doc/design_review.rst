..
   ============================================================================
   design_review.rst  Findings against the plan and their cover
   ============================================================================

===========================
Chubut-DM Design Review
===========================

1 Plan review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Every finding comes with the case that
fails, its severity, the fix now in the specification and the run or check
that covers it. Runs named ``test=...`` are runs of the top-level testbench,
``make`` targets are the project's own checks, and ``sdc``, ``slack``,
``clocks``, ``crossings``, ``power`` and ``ir`` are checks of the sign-off
command. The findings are listed in the following table.

====  ========================================  ========  ============================================  ==============================
ID    Failing case                              Severity  Fix                                           Covered by
====  ========================================  ========  ============================================  ==============================
R1    The AXI clock came from a divider inside  serious   The AXI clock gate takes its enable from the  ``test=registers``,
      the hub, so its parity after a reset was            new port ``axi_clk_en``, from which the chip  ``test=workload`` and
      random. With the wrong parity the                   also makes the master's clock, so the phase   ``test=axi_reset`` with
      master's inputs arrive on the capture               comes from the boundary.                      ``axi_clk_en`` from the
      edge and fail setup, and the outputs                                                              testbench, ``s_axi_*`` budgets
      lose their 1.25 ns.                                                                               on ``axi_clk`` in ``sdc`` and
                                                                                                        ``slack``
R2    Both resets asserted stopped the          serious   No divider flop. ``axi_clk`` runs whenever    ``test=joint_reset`` from a
      divider. The AXI registers saw no edge,             ``clk`` runs and ``axi_clk_en`` toggles,      random state,
      ``s_axi_awready`` kept its power-up                 resets included.                              ``make reset-xcheck``
      value, and the AXI synchronizer was not
      clocked.
R3    The spine left reset two edges before     serious   Every core register leaves reset on the same  ``test=core_reset`` at the
      the partitions. After a short core reset            edge, every pointer and grant register is     minimum length, in each cycle
      a pointer copy held a stale 5 against a             reset, and the minimum length follows from    of a transfer, with an access
      read pointer of 0, an old slot came back            the stages.                                   in the first cycle after
      as sequence 0, and ``pl_in_ready`` stuck
      at 0.
R4    A grant's answer returns after five       serious   Each gatherer has a landing queue of six      ``test=workload`` (16
      cycles and cannot be refused. Four                  entries and grants only against a free        amplitudes per cycle each
      grants (160 bits) were in flight against            entry.                                        way), ``test=stalls``
      about 100 bits of space, so one cycle of
      ``amp_out_ready`` at 0 lost two
      sequences. Throttling gave 11.4
      amplitudes per cycle.
R5    The kit's macro view charges 1.345 pJ on  serious   A clock gate per bank, opened by its bank     ``power`` and ``ir`` at both
      every clock transition, 2.15 mW per                 select. Power and IR use the kit view with    levels
      macro at 800 MHz. Sixteen free-running              gated clocks and no added figure, and each
      macros gave 1.7 W/mm2, and the top's                bump is modelled as several feed points.
      drop about 3.9%.
R6    A reset asserted 0.2 ns after an edge     moderate  Ready and valid of every port are gated by    ``test=core_reset``,
      left ``pl_in_ready`` at 1 until the next            the reset of their domain, now by registered  ``test=axi_reset`` and
      edge, so a word went to logic in reset.             gates (C1).                                   ``test=joint_reset``, asserted
      ``s_axi_bvalid`` stayed up inside an AXI                                                          between edges
      reset.
R7    A core reset 1.5 cycles after a table     moderate  The response waits until the row has passed   ``test=core_reset``, with the
      write was accepted cleared the hub                  every partition's input register, and a       reset in each cycle of a table
      register. No copy was written, and the              write cut short by a core reset gets SLVERR.  write
      response was OKAY.
R8    ``scan_en`` passed a partition boundary   moderate  ``clk``, ``scan_en``, ``test_mode``,          ``make scan-shift``, through
      register, so partition flops shifted one            ``scan_in`` and ``scan_out`` pass no          every chain
      edge late and captured once more.                   boundary register.
R9    A sequence with nine 0s walked from row   moderate  Every load writes all 1,024 rows, zeros       ``test=invalid`` with every
      104 to row 1023, which was never                    beyond the last state, and the dematcher      kind of error, ``test=stalls``
      written, so its index was undefined.                counts the remaining amplitudes of each       seed 2
                                                          level.
R10   One hub register feeds partitions 10 um   moderate  Minimum delays in the partition budgets, hub  ``make flat-timing``, hold at
      to 260 um away. A near one got its data             and partition registers balanced within 30    FF over all eight instances,
      33 ps after the hub clock at FF, while              ps at both corners, and 5 ps of partition     ``make top-clock-report``,
      the stock tree clocked it up to 85 ps               hold margin.                                  which fails over 30 ps
      late, so hold failed by about 65 ps on
      about 240 inputs.
R11   Index 1 takes two bits of word 0 and 28   moderate  Transit counts from the cycle in which the    ``make transit``
      of word 1. Counted from word 0, and with            last bit is in the port register, and each
      an extra gearbox stage, it took 4                   gearbox forms its output in one stage, so
      cycles, and 6 with two throttled cycles             transit is 3 cycles.
      of ``pl_in``.
R12   After one payload word and a disable, 2   moderate  Frames of 15 payload words, 16 indices and    ``test=enable`` with a single
      bits stayed in the distributor and 8 in             20 amplitude words. A disable or an AXI       word before the disable,
      the sequence gatherer. The datapath                 reset finishes the frame in flight, an        ``test=axi_reset``
      never became idle, and every table write            enable acts at a frame boundary, and a core
      was refused until a core reset.                     reset discards a partial frame.
R13   The configuration copy was taken when     moderate  The copy is loaded in every idle cycle, so    ``test=core_reset``, with the
      ENABLE rose. A core reset cleared it                also after a core reset, and held while the   output checked after the
      while ENABLE stayed 1, and the block                block runs (narrowed by C2).                  release
      then unranked from root 0 with zero
      weights.
====  ========================================  ========  ============================================  ==============================

2 Second review of the plan
===========================

The fixed plan was worked through again with four further cases. Their
outcome is given in the following table.

====  ========================================  ========  ============================================  ==============================
ID    Failing case                              Severity  Outcome and fix                               Covered by
====  ========================================  ========  ============================================  ==============================
C1    A reset gated ready and valid             serious   Holds. The gates are registers behind the     ``test=core_reset`` and
      asynchronously, so they changed between             synchronizer. They close one edge after it,   ``test=axi_reset`` (outputs
      edges in neighbours that were still                 at least two edges before the logic enters    change only at edges),
      running.                                            reset, and open on the edge at which the      ``crossings``
                                                          logic leaves reset. ``s_axi_bvalid`` and
                                                          ``s_axi_rvalid`` alone also fall with
                                                          ``axi_rst_n``, as the AMBA AXI protocol
                                                          specification, Section A3.1.2, asks.
C2    With the copy loaded in every idle        moderate  Holds. The copy is loaded only while ACTIVE   ``test=axi_reset`` with (7, 6,
      cycle, an AXI reset as a frame started              is 0 and the datapath is idle, sampled on     5, 2) loaded
      could load the reset values of the                  the same edge as ENABLE, and the inputs
      register file under that frame.                     accept words only while ACTIVE is 1.
C3    Delays of the ``s_axi_*`` ports on the    none      Does not hold as stated. Budgets count from   ``sdc`` and ``slack``,
      generated clock hide the latency to the             the mean clock arrival at the port            integration notes
      clock gate.                                         registers, so the chip balances the master's
                                                          clock to that arrival, which the integration
                                                          notes publish. A zero-latency virtual clock
                                                          would contradict that reference. Hold at the
                                                          inputs uses the same arrival with a minimum
                                                          delay of 0.
C4    ``axi_clk_en`` sets the AXI phase in      moderate  Holds. A budget of 0 ps minimum and 500 ps    ``slack`` at both corners
      every cycle but had no setup or hold                maximum against ``clk`` in the functional
      budget.                                             constraints, the sign-off configuration and
                                                          the integration notes, and a gating setup
                                                          and hold check of the AXI clock gate at both
                                                          corners.
====  ========================================  ========  ============================================  ==============================

3 Changes to the architecture
=============================

The changes made to the architecture after the plan are listed in the
following table, with the cases above that apply to them.

====  ================================================  ============  ============================================
ID    Change                                            Cases         Covered by
====  ================================================  ============  ============================================
A1    Run control in its own unit ``dm_run_control``    R12, R13, C2  ``test=enable``, ``test=core_reset``,
      (ACTIVE, configuration copy, idle detection,                    ``test=axi_reset``, run-control bench of the
      frame counts, ERROR_COUNT)                                      top (``test=drain``, ``test=hold``,
                                                                      ``test=sweep``, ``test=partial``)
A2    Registered port gates behind the reset            R6, C1        ``test=core_reset``, ``test=axi_reset``,
      synchronizers                                                   ``crossings``
====  ================================================  ============  ============================================

4 Status of the cover
=====================

The results of the runs and checks named above, at commit bcc69c1, are given
in the following table. The sign-off checks need the routed databases, which
the flow does not reach yet, so none of them has run.

=====================  ================  ======================  ============================================
Run or check           Input             Findings                Result
=====================  ================  ======================  ============================================
Testbench              RTL, ten runs     R1 to R4, R6, R7, R9,   All pass, FIGURE match_gamps 12.800 and
                                         R12, R13, C1, C2        dematch_gamps 12.800
Run-control bench      RTL, six runs     R12, R13, C2            All pass
``make transit``       RTL               R11                     Pass, FIGURE transit_cycles 4 (limit 5)
``make reset-xcheck``  RTL               R2                      Fail, ``s_axi_bresp`` and ``s_axi_rresp``
                                                                 unknown for two ``axi_clk`` cycles after
                                                                 power-up
``make scan-shift``    Placed netlists   R8                      Fail, no scan chains stitched yet
``make flat-timing``   Placed databases  R10                     Fail, no clock tree and no parasitics yet
Sign-off checks        Routed databases  R1, R5, R10, C1, C3,    Not run (``sdc``, ``slack``, ``clocks``,
                                         C4                      ``crossings``, ``power`` and ``ir``)
=====================  ================  ======================  ============================================
