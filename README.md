# Chubut-DM

Chubut-DM is the multiset-ranking distribution matcher and dematcher of a
coherent DSP's PCS-64QAM modes, in ASAP7 at 800 MHz. The matcher unranks each
30-bit index of the client payload into a sequence of 20 four-level
amplitudes of fixed composition, and the dematcher ranks received sequences
back into payload, at 12.8 G amplitudes/s in each direction. The block is a
spine with eight copies of one hardened partition, each holding two matcher
and two dematcher engines with their own table copies in 16 SRAM macros
(128 in all).

![Routed top level](runs/img/top_6_final.png)

**Status: signed off, release 1.2 (commit 921ddef).** `make signoff` at
921ddef gave SIGNOFF PASS on the partition (28 checks) and the top (29
checks), and every own check passed, `make part-compare` and `make
lib-compare` among them (release_1_2). `signoff run --release` gave SIGNOFF
PASS on both levels in the same checkout, and `make handoff` built the 34
hand-off views with both comparisons passing inside it (manifest commit
921ddef, no `-dirty` mark). The build started from an empty
folder at 46190d8, whose top failed one capacitance check, and after the ECO
fix of 921ddef `make signoff` ran again in that folder, where only the ECO
stage was redone: the release was not built from an empty folder in one run
at its own commit (release_1_2, Section 1). Release 1.2 places every
partition port's first cell beside its pin (at most 7.2 um away), gives the
outputs a 30 fF load budget (Floorplan and Clocking, Section 2.5), writes
the views of both levels anew, and balances the clock on the routed top.
`signoff/pending` holds the project's own rows, and nothing that the
sign-off command judges.

After the release, a hold ECO stage on the routed partition was added
(469a1ec) and both levels were built again by one `make signoff` from an
empty folder at 469a1ec (partition_hold_eco). That rebuild keeps the
partition's 5 ps hold margin (+7.3 ps at FF, flat timing +5.0 ps), passes
`make part-compare` and `make lib-compare`, and the partition signs off,
but it is not released: the partition's own clock-slew check fails at
60.1 ps against 60 ps, and the top's sign-off failed its record check on a
setup figure that moved 36.7 ps (+41.9 ps, still met) until
`runs/signoff.csv` was renewed from that build by `signoff run --record`.
The file now holds the rebuild's figures. Two flow changes came after the
rebuild and are not built through both levels: the feeds of the
partition's early leaf buffers are split (the partition alone, rebuilt
with it, reads 42.2 ps of clock slew at FF and signs off with hold +9.0 ps;
partition_hold_eco, Section 4.2), and the top ECO's
balance step reads the SPEF for each corner.

Releases are named by their commit; a clone of the repository carries no
tags.

Closed in release 1.2: the partition's timing view agrees with flat timing
at every pin of the eight copies within 3.4 ps for setup and 3.2 ps for hold
at SS, and 3.5 / 1.9 ps at FF, in both modes (`make part-compare`, which
failed at 8 of 58 pin groups in release 1.1, worst -37.4 / +30.2 ps). The
floorplan check fails on any port cell more than 15 um from its pin. The
top's ECO stage measures the clock balance on the routed, extracted top and
delays partitions that are off by more than 20 ps; in this build none was.

Closed in release 1.1: the top's Liberty views, which release 1.0 handed off
with `make lib-compare` failing, now agree with flat timing over both levels
(release_1_1, Section 3.1; worst difference, view minus flat, SS / FF):
outputs setup +1.5 / +1.4 ps and hold -1.2 / -1.2 ps; inputs 0.0 ps for both
checks; AXI outputs +1.4 / +1.3 and -1.2 / -1.2 ps and AXI inputs 0.0 ps,
with the multicycle lines of the integration notes, Section 6.4; `scan_in`
+2.0 / +1.3 and -1.4 / -1.0 ps, `scan_out` +0.7 / +0.7 and -0.7 / -0.6 ps and
`scan_en` setup +1.9 / +1.3 ps, in `func` and in `shift`. The resets have no
arc, for the reason that the notes, Section 6.3, give with the SDC lines the
chip applies.

The RTL is frozen at f83a9e8. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit message.

## Targets and results

The figures are those of the runs named, from the sign-off command unless
marked as the project's own check. Figures through a bank rest on the SRAM's
typical timing view only and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks | release_1_2 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks | release_1_2 |
| Setup at SS, partition | WNS >= 0 at 1.25 ns | +128.3 ps | release_1_2 |
| Hold, partition, FF | >= 0, 5 ps kept for flat timing | +3.8 ps in both modes: the 5 ps margin is not kept (release 1.1: +6.2 ps); +7.3 ps in the rebuild at 469a1ec, not released | release_1_2, partition_hold_eco |
| Setup at SS, top | WNS >= 0 | +78.6 ps; +41.9 ps in the rebuild at 469a1ec | release_1_2, partition_hold_eco |
| Hold, top, SS / FF | >= 0 | +23.4 / +8.7 ps in both modes, read with the partition views' early arcs | release_1_2 |
| Flat timing over both levels (own check) | setup and hold >= 0 at SS and FF in both modes | func setup +61.6 ps, hold +22.5 ps SS and +3.8 ps FF; shift hold +22.5 ps SS and +3.8 ps FF; rebuild at 469a1ec: setup +29.7 ps, hold +23.5 / +5.0 ps in both modes | `make flat-timing`, release_1_2, partition_hold_eco |
| Transition limit (sign-off, and own check behind the partition pins) | 320 ps at every pin, SS | sign-off electrical check passes; 0 pins over in flat timing | release_1_2 |
| Clock balance, hub to partition registers (own report) | within 30 ps at SS and FF | 20.7 ps at SS, 22.8 ps at FF on the final top; the routed balance stage added nothing | `make top-clock-report`, release_1_2 |
| Clock pin slew (sign-off) | 60 ps | partition 16.6 ps, top 37.8 ps | release_1_2 |
| Clock slew at every tree pin (own check) | 60 ps at SS and FF | partition 59.4 / 59.9 ps, top 49.1 / 46.2 ps; rebuild at 469a1ec FAIL, partition 59.7 / 60.1 ps | `make clock-slew`, release_1_2, partition_hold_eco |
| Throughput, matcher and dematcher | >= 12.8 G amplitudes/s | 12.800 and 12.800 | bench test=workload |
| Bench runs on RTL and netlists | all pass | all pass on RTL, gate-level runs pass on both levels | sign-off bench, gatesim, release_1_2 |
| Mutants | 26 of 30, 14 of 20 in control | release bars: partition 28 of 30 and 17 of 20, top 29 of 30 and 18 of 20 at release 1.1; with the top-level testbench alone at f6da9f4, partition 28 of 30 and 18 of 20, top 30 of 30 and 18 of 20 | sign-off mutants, release_1_1; verification description, Section 5.1 |
| Coverage | 90% of lines and branches | at the release, by the top-level testbench alone: partition 100% and 100%, top 100% and 99.7% | sign-off coverage, release_1_1 |
| Transit, port register to partition register and back | at most 5 cycles | 3 to 4 | `make transit` |
| Partition utilization (own check) | 54% of the area left by macros and halos, 2 points of growth | 55.7% on the final database (2,311 of 4,149 um2) | release_1_2 |
| SLVT share (own check) | at most 32% of cells | 5.62% overall, partition 5.43%, top 7.18% | `make slvt-share`, release_1_2 |
| Static IR drop | 1% partition, 2% top (3% shared) | 0.47% partition, 1.73% top | sign-off ir, release_1_2 |
| Power from the workload | recorded | 12.73 mW a partition, 106.8 mW for the block | sign-off power, release_1_2 |
| DRC and LVS | clean | both levels pass (the top's deck on a sample of windows) | sign-off drc, lvs |
| Scan shift through 16 chains (own check) | every chain shifts | 16 of 16, longest 1,321 flops, 21,125 scan flops | `make scan-shift`, release_1_2 |
| Top timing view against flat timing (own check) | every arc within 5 ps, setup and hold, SS and FF, `func` and the scan ports in `shift` | worst 0.8 ps at SS, 0.5 ps at FF in both modes | `make lib-compare`, release_1_2 |
| Partition timing view against flat timing at the eight copies (own check) | the same, at every pin | PASS: worst setup 3.4 / 3.5 ps, hold 3.2 / 1.9 ps (SS / FF) in both modes, at all 58 pin groups (release 1.1: FAIL at 8, worst -37.4 ps) | `make part-compare`, release_1_2 |
| Four-state reset check (own check) | no control output unknown | 0 failures on both final netlists | `make reset-xcheck-netlist` |
| Partition port budgets (own check) | SDC, sign-off configuration and specification agree | 0 differences | `make budget-check` |
| Partition port cells (own check) | first cell within 15 um of its pin (Floorplan and Clocking, Section 2.5) | at most 7.2 um, 329 ports (release 1.1: 81.1 um) | `make check-floorplan-part`, release_1_2 |
| Channels between partitions (own check) | at most 10 um | 9.18 um | `make check-floorplan` |
| Keep-out 30 x 30 um (own check) | clear of cells and M1 to M7 wires | clear of cells, blocked on M1 to M7 | `make check-floorplan` |

The power counts 4.8 mW in each partition on top of the SRAM view's own
figure, the specification's 1.2 mW per read at the four table reads of a
cycle, so that power and IR rest on at least that current.

The outline and cells of each level are given in the following table. Logic
cells are those of the sign-off command, without fill, tap and decap cells.
The block's 122,298 logic cells are 8 x 14,071 in the partitions and 9,730 at
the top.

| Level | Die | Core | Cells |
|---|---|---|---|
| Partition | 193.86 x 92.34 um (17,901 um2) | 191.70 x 90.18 um (17,288 um2) | 15,195 from synthesis, 14,071 logic cells and 16,213 placed cells on the final database |
| Top | 449.82 x 444.42 um (199,909 um2) | 197,982 um2 | 10,438 from synthesis, 9,730 logic cells and 16,160 placed cells at the top |

## Open points

- Release 1.2 was not built from an empty folder in one run at its commit:
  `make signoff` at 921ddef redid only the ECO stage on the build of
  46190d8 (release_1_2, Section 1). The clean rebuild at 469a1ec was one
  run, but misses the clock-slew check below.
- Release 1.2's partition hold at FF is +3.8 ps, below the 5 ps kept for
  flat timing (release 1.1: +6.2 ps), between registers of the dematchers'
  walk; flat timing reads +3.8 ps as well. The hold ECO stage of 469a1ec
  gives +7.3 ps and flat +5.0 ps (partition_hold_eco, Section 2), in a build
  that is not released.
- The partition's clock slew at the leaf buffer `clkbuf_leaf_13_clk_ports`
  is 59.9 ps at FF in release 1.2 and 60.1 ps in the rebuild, against the
  60 ps limit: one tree buffer feeds 13 early leaf buffers over 42 um. The
  split of those feeds after the rebuild is not built through the top
  (partition_hold_eco, Section 4.2).
- The routed balance stage read the FF offsets about 6 ps early because it
  read the SPEF once with two corners loaded; read for each corner it gives
  the clock report's figures (partition_hold_eco, Section 4.3). The fix
  came after the rebuild and has run only in the step's report mode.
- The partition's hold ECO uses the extraction and routing steps of the
  top's ECO script, so a change to that script rebuilds the partition from
  routing.
- Why the hub registers' routed latency moved 12 to 16 ps between release
  1.1 and bec9c92 is read from the recorded figures only, since both
  databases were lost (release_1_2, Section 4.2).
- The top's setup margin is +78.6 ps at SS (+41.9 ps in the rebuild, whose
  repeaters on that wire came out 41 ps slower), on `axi_clk_en` into the
  AXI clock gate, whose 240 um wire lost 72 ps to the transition limit in
  release 1.0 (release_run, Section 4). No fix was tried.
- Partition utilization is 55.7% against its 56.0% limit.
- The top's scan chains are not regrouped by clock leaf, as the
  partition's are, so the top carries many hold buffers on scan inputs.
- The ECO stage's timer counts no violation at the partition view's
  `max_capacitance`, so the stage measures the partition outputs' loads
  itself and buffered five of 28.8 to 30.7 fF in release 1.2.
- Mutants that survive at the release bars, each with the reason from the
  RTL that no sequence at the ports tells it from the design, are listed in
  the verification description, Section 5: two at the top and five in the
  partition. `+test=capacity` catches the third top survivor of release 1.1.
  Whether mutant 93 is counted depends on whether the sign-off command's
  proof of it ends within its time limit on the machine's load.
- The timing views carry their early arcs as a second, conditional arc;
  only OpenSTA and OpenROAD were tried as readers (integration notes,
  Section 6.1). The TT views are compared by no check.

## Release record

| Version | Commit | Sign-off | Open |
|---|---|---|---|
| 1.0 | 128f628 | `make signoff` from a clean checkout: SIGNOFF PASS on both levels and every own check passes; `signoff run --release` SIGNOFF PASS on both levels; `make handoff` 30 files (release_run) | the top's timing view differs from flat timing (`make lib-compare` fails, 52 differences at each corner), and the points that stay open above |
| 1.1 | dbfe21d | `make signoff` from a clean checkout: SIGNOFF PASS on both levels and every own check passes; `signoff run --release` SIGNOFF PASS on both levels; `make handoff` 34 files with `make lib-compare` passing in it; timing views of both levels rewritten (release_1_1) | `make part-compare` failing at 8 of 58 pin groups |
| 1.2 | 921ddef | `make signoff`: SIGNOFF PASS on both levels and every own check passes, `make part-compare` and `make lib-compare` among them; `signoff run --release` SIGNOFF PASS on both levels; `make handoff` 34 files with `make lib-compare` and `make part-compare` passing in it (release_1_2) | the build was not one run from an empty folder at 921ddef; partition hold margin +3.8 ps; and the points above |

## Test command

    bash .ci/run

It runs `scripts/ci.sh`: the reference model check and its deliberate
failure, the partition unit bench, `signoff run signoff/chubut_dm.toml --only
lock,design,bench,coverage,mutants`, the transit check and its self-test, the
partition flow through global placement with its constraint, macro and
supply checks, `signoff run --early` on both levels, and the floorplan check
with its bad inputs. It ends with a line `ci: N passed, N failed`.

`make signoff` builds both levels to GDS from the checkout, writes the
partition's views, runs the top's ECO stage, then the sign-off command on
each level and the project's own checks. The partition runs at 8 threads
and the top at 10 (`PART_THREADS`, `TOP_THREADS`), the counts of the
recorded runs, since placement and routing repeat exactly only at a fixed
count. It took 2 h 10 min in release_run, and 3 h 0 min in release_1_1 with other runs beside it, and runs outside CI. `make handoff`
then writes the top's views, runs `make lib-compare` and `make
part-compare`, stops if either fails, and collects the views for chip
integration into `build/handoff`, with a manifest of checksums (integration
notes, Section 6).

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is
the project's sign-off: only SIGNOFF PASS counts as signed off. It also needs
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD and
OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13 (the older
Icarus in /usr/bin leaves the kit flops' delayed clock undriven), KLayout
with its Python module, and Python 3.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, `rtl/files.f` in elaboration order |
| `model/` | reference model package and its standalone check |
| `tb/` | top-level testbench, its run script and the SRAM and clock-gate models |
| `tests/` | unit benches, bad inputs of the own checks (`tests/cases/`) |
| `flow/` | ORFS configurations, hooks and SDC of both levels |
| `scripts/` | CI runner and the project's own checks |
| `signoff/` | sign-off configurations, the specification's limits and pending misses |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface, integration notes, floorplan, model, verification, checks, design review |
| `runs/` | table of the flow runs and their records |

`make` rebuilds every result from the committed files into `build/`.
