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

**Status: signed off, release 1.3 (commit 1f9f464).** Both levels were
built by one `make signoff` in a fresh clone of 522f4f1 with the
partition's build folder of an earlier clean run at 8576e19 copied in,
whose partition inputs are the same, so that only the top was built
(release_1_3, Section 1). The partition signed off (SIGNOFF PASS, 29
checks), and every own check passed, `make part-compare` and `make
lib-compare` among them. The top's sign-off failed only its record check,
on the endpoints that the shift SDC's reset exceptions cover (36 against
28): the reset's new path to `s_axi_bvalid` and `s_axi_rvalid`. Its rows
of `runs/signoff.csv` were renewed by `signoff run --record` (SIGNOFF PASS,
29 checks) and committed alone as 1f9f464. `signoff run --release` gave SIGNOFF PASS on the partition at 522f4f1
and on the top at 1f9f464, and `make handoff` at 1f9f464 built the 34
hand-off views with both comparisons passing inside it. `signoff/pending` is empty.

Release 1.3 clears `s_axi_bvalid` and `s_axi_rvalid` as soon as
`axi_rst_n` falls, as the AMBA AXI protocol specification, Section A3.1.2,
asks of a slave during reset (interface specification, Section 5.2), and
`make top-clock-report` and the ECO stage's final balance step now fail on
a partition more than 30 ps off the hub registers. It keeps the partition's
5 ps hold margin (+9.0 ps at FF) with the hold ECO stage on the routed
partition, and the partition's clock slew (42.2 ps at FF) with the split
feeds of its early leaf buffers (partition_hold_eco). A first build of this
RTL at 8f4e271 passed every sign-off and own check but the same record
check, and was not released, because the flow's SDC asked 0 ps of the new
reset path while `test_mode` was free and the flow's repair chased it
(release_1_3, Section 2).

Releases are named by their commit; a clone of the repository carries no
tags.

Since release 1.3 only the testbench has changed (f9c9ee1): `+test=capacity`
now counts the gatherers' landing queues in the words that the inputs must
take while both outputs are stalled, at least 126 payload and 168 amplitude
words against 130 and 174 taken (verification description, Section 5). A
distributor whose room test lets some queues stop at three entries passed
the earlier bound and fails this one. The RTL, constraints and flow are
those of the release, so its layout and timing figures stand.

Closed in release 1.3: RTL change 1c88b74 (`s_axi_bvalid` and
`s_axi_rvalid` low for the whole of an AXI reset), with a testbench case that
failed before it; the clock balance check fails on a miss, seen on a bad
input (`make test-clock-balance`); the partition's hold margin and clock
slew, both open in release 1.2; and one clean build of the top at the flow
of the release.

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

The RTL was frozen at f83a9e8, and has changed once since, at 1c88b74,
for a failing test against the AXI reset rule above. A later RTL change
needs a reason from a report, a review or a failing test, named in its
commit message.

## Targets and results

The figures are those of the runs named, from the sign-off command unless
marked as the project's own check. Figures through a bank rest on the SRAM's
typical timing view only and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks; `--release` PASS | release_1_3 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks, after `--record` renewed the record that `make signoff` failed on (excepted endpoints 36 against 28); `--release` PASS, 30 checks | release_1_3 |
| Setup at SS, partition | WNS >= 0 at 1.25 ns | +125.9 ps | release_1_3 |
| Hold, partition, FF | >= 0, 5 ps kept for flat timing | +9.0 ps in both modes (+13.3 ps at SS) | release_1_3 |
| Setup at SS, top | WNS >= 0 | +47.1 ps | release_1_3 |
| Hold, top, SS / FF | >= 0 | +9.8 / +4.6 ps in both modes, read with the partition views' early arcs | release_1_3 |
| Flat timing over both levels (own check) | setup and hold >= 0 at SS and FF in both modes | func setup +15.5 ps, hold +8.3 ps SS and +3.8 ps FF; shift hold +8.3 ps SS and +3.8 ps FF | `make flat-timing`, release_1_3 |
| Transition limit (sign-off, and own check behind the partition pins) | 320 ps at every pin, SS | sign-off electrical check passes; 0 pins over in flat timing | release_1_3 |
| Clock balance, hub to partition registers (own check) | within 30 ps at SS and FF | 17.2 ps at SS, 16.3 ps at FF on the final top; the check fails over 30 ps, and failed on its bad input at 75.2 / 49.2 ps | `make top-clock-report`, `make test-clock-balance`, release_1_3 |
| Clock pin slew (sign-off) | 60 ps | partition 16.3 ps, top 26.1 ps | release_1_3 |
| Clock slew at every tree pin (own check) | 60 ps at SS and FF | partition 46.5 / 42.2 ps, top 47.6 / 44.5 ps | `make clock-slew`, release_1_3 |
| AXI valids in reset | `s_axi_bvalid` and `s_axi_rvalid` 0 while `axi_rst_n` is 0 (AMBA AXI, Section A3.1.2) | bench `+test=axi_reset`: both held responses 0 from 1 ps after an assertion between edges until the release (failed before 1c88b74); path from the pin, through the synchronizer's clear, 584.5 ps at SS and 371.6 ps at FF, not timed by sign-off | bench, `make top-reset-valids`, release_1_3 |
| Throughput, matcher and dematcher | >= 12.8 G amplitudes/s | 12.800 and 12.800 | bench test=workload |
| Bench runs on RTL and netlists | all pass | all pass on RTL, gate-level runs pass on both levels | sign-off bench, gatesim, release_1_3 |
| Mutants | 26 of 30, 14 of 20 in control | partition 28 of 30 and 18 of 20 (survivors 14, 25, 91 and 109; 93 set aside by the command's rule), top 30 of 30 and 18 of 20 (survivors 106 and 111), by the top-level testbench alone | sign-off mutants, release_1_3; verification description, Section 5.1 |
| Coverage | 90% of lines and branches | by the top-level testbench alone: partition 100% and 100%, top 100% and 99.7% | sign-off coverage, release_1_3 |
| Transit, port register to partition register and back | at most 5 cycles | 3 to 4 | `make transit` |
| Partition utilization (own check) | 54% of the area left by macros and halos, 2 points of growth | 55.7% on the final database (2,309 of 4,149 um2) | release_1_3 |
| SLVT share (own check) | at most 32% of cells | 5.72% overall, partition 5.45%, top 7.90% | `make slvt-share`, release_1_3 |
| Static IR drop | 1% partition, 2% top (3% shared) | 0.46% partition, 1.74% top | sign-off ir, release_1_3 |
| Power from the workload | recorded | 12.76 mW a partition, 107.0 mW for the block | sign-off power, release_1_3 |
| DRC and LVS | clean | both levels pass (the top's deck on a sample of windows) | sign-off drc, lvs, release_1_3 |
| Scan shift through 16 chains (own check) | every chain shifts | 16 of 16 | `make scan-shift`, release_1_3 |
| Top timing view against flat timing (own check) | every arc within 5 ps, setup and hold, SS and FF, `func` and the scan ports in `shift` | worst 1.5 ps at SS, 0.7 ps at FF in both modes | `make lib-compare`, release_1_3 |
| Partition timing view against flat timing at the eight copies (own check) | the same, at every pin | PASS: worst setup 3.5 / 3.4 ps, hold 3.2 / 1.9 ps (SS / FF) in both modes, at every pin group | `make part-compare`, release_1_3 |
| Four-state reset check (own check) | no control output unknown | 0 failures on both final netlists | `make reset-xcheck-netlist`, release_1_3 |
| Partition port budgets (own check) | SDC, sign-off configuration and specification agree | 0 differences | `make budget-check` |
| Partition port cells (own check) | first cell within 15 um of its pin (Floorplan and Clocking, Section 2.5) | at most 7.7 um, 329 ports | `make check-floorplan-part`, release_1_3 |
| Channels between partitions (own check) | at most 10 um | 9.18 um | `make check-floorplan` |
| Keep-out 30 x 30 um (own check) | clear of cells and M1 to M7 wires | clear of cells, blocked on M1 to M7 | `make check-floorplan` |

The power counts 4.8 mW in each partition on top of the SRAM view's own
figure, the specification's 1.2 mW per read at the four table reads of a
cycle, so that power and IR rest on at least that current.

The outline and cells of each level are given in the following table. Logic
cells are those of the sign-off command, without fill, tap and decap cells.
The block's 122,252 logic cells are 8 x 14,071 in the partitions and 9,684 at
the top (release_1_3).

| Level | Die | Core | Cells |
|---|---|---|---|
| Partition | 193.86 x 92.34 um (17,901 um2) | 191.70 x 90.18 um (17,288 um2) | 15,195 from synthesis, 14,071 logic cells and 16,049 placed cells on the final database |
| Top | 449.82 x 444.42 um (199,909 um2) | 197,982 um2 | 10,407 from synthesis, 9,684 logic cells and 15,798 placed cells at the top |

## Open points

- Release 1.3's partition was built by a clean run at 8576e19 and its
  folder copied into the release build, whose top was built from an empty
  folder at 522f4f1; no partition input differs between the two commits
  (release_1_3, Section 1). The release commit 1f9f464 differs from 522f4f1
  in `runs/signoff.csv`, a measurement script and a bad input of a check,
  none of them an input of a build stage.
- The top's `make signoff` failed its record check until `runs/signoff.csv`
  was renewed, because the new reset path widened what the shift SDC's
  reset exceptions cover (release_1_3, Section 1).
- In `func`, the path from `axi_rst_n` to `s_axi_bvalid` and `s_axi_rvalid`
  runs through the synchronizer's asynchronous clear, which the timer does
  not follow, so sign-off and the views give it no delay; `make
  top-reset-valids` measures it with clear arcs turned on (584.5 ps at SS)
  and has no limit to judge it against (integration notes, Section 6.3).
- The flat hold margin at FF is +3.8 ps, and the top's own hold at FF is
  +4.6 ps, after the ECO stage buffered seven partition outputs near their
  load budget and routed them again (+8.4 ps before it).
- The partition's hold ECO uses the extraction and routing steps of the
  top's ECO script, so a change to that script rebuilds the partition from
  routing.
- Why the hub registers' routed latency moved 12 to 16 ps between release
  1.1 and bec9c92 is read from the recorded figures only, since both
  databases were lost (release_1_2, Section 4.2).
- The top's worst setup path is `axi_clk_en` into the AXI clock gate, whose
  240 um wire lost 72 ps to the transition limit in release 1.0
  (release_run, Section 4). Flat timing reads it at +15.5 ps and the top's
  sign-off at +47.1 ps (release 1.3); the cause of that difference was not
  traced. No fix was tried.
- Partition utilization is 55.7% against its 56.0% limit.
- The top's scan chains are not regrouped by clock leaf, as the
  partition's are, so the top carries many hold buffers on scan inputs.
- The ECO stage's timer counts no violation at the partition view's
  `max_capacitance`, so the stage measures the partition outputs' loads
  itself and buffered seven of 28.9 to 30.2 fF in release 1.3.
- Mutants that survive at the release bars, each with the reason from the
  RTL that no sequence at the ports tells it from the design, are listed in
  the verification description, Section 5: two at the top and five in the
  partition. In release 1.3 the release bars counted four partition
  survivors, 14, 25, 91 and 109, and set 93 aside. Whether mutant 93 is counted depends on whether the sign-off
  command's proof of it ends within its time limit on the machine's load.
- The timing views carry their early arcs as a second, conditional arc;
  only OpenSTA and OpenROAD were tried as readers (integration notes,
  Section 6.1). The TT views are compared by no check.

## Release record

| Version | Commit | Sign-off | Open |
|---|---|---|---|
| 1.0 | 128f628 | `make signoff` from a clean checkout: SIGNOFF PASS on both levels and every own check passes; `signoff run --release` SIGNOFF PASS on both levels; `make handoff` 30 files (release_run) | the top's timing view differs from flat timing (`make lib-compare` fails, 52 differences at each corner), and the points that stay open above |
| 1.1 | dbfe21d | `make signoff` from a clean checkout: SIGNOFF PASS on both levels and every own check passes; `signoff run --release` SIGNOFF PASS on both levels; `make handoff` 34 files with `make lib-compare` passing in it; timing views of both levels rewritten (release_1_1) | `make part-compare` failing at 8 of 58 pin groups |
| 1.2 | 921ddef | `make signoff`: SIGNOFF PASS on both levels and every own check passes, `make part-compare` and `make lib-compare` among them; `signoff run --release` SIGNOFF PASS on both levels; `make handoff` 34 files with `make lib-compare` and `make part-compare` passing in it (release_1_2) | the build was not one run from an empty folder at 921ddef; partition hold margin +3.8 ps; and the points above |
| 1.3 | 1f9f464 | `make signoff` at 522f4f1 with the partition folder of a clean run at 8576e19: SIGNOFF PASS on the partition and every own check passes, `make part-compare` and `make lib-compare` among them; the top failed only its record check until `signoff run --record`; `signoff run --release` SIGNOFF PASS on the partition at 522f4f1 and on the top at 1f9f464; `make handoff` 34 files with `make lib-compare` and `make part-compare` passing in it, manifest commit 1f9f464 without a `-dirty` mark (release_1_3) | the points above |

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
count. It took 2 h 10 min in release_run, 3 h 0 min in release_1_1 with other runs beside it, and 2 h 31 min for the top alone in release_1_3 (the partition takes about 40 min), and runs outside CI. `make handoff`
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
