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

**Status: signed off, release 1.1 (commit dbfe21d).** One `make signoff`
from a clean checkout of dbfe21d with an empty build folder (release_1_1,
3 h 0 min) gave SIGNOFF PASS on the partition (28 checks) and the top (29
checks), and every own check passed. `signoff run --release` then gave
SIGNOFF PASS on both levels in the same checkout, and `make handoff` built
the 34 hand-off views, running `make lib-compare` inside it, which passes:
the top's timing view agrees with flat timing over both levels within
2.0 ps at SS and 1.4 ps at FF. Release 1.1 rewrites the timing views of both
levels (integration notes, Section 6) and rebuilds the top from the
partition's new view; the partition's database is that of release 1.0. The
commits after dbfe21d renew `runs/signoff.csv` from the release run and
change the comparison script's AXI lines and documents only. A change of the
view writer and of the top's SDC (bec9c92) was built once from a clean
checkout and reverted (partition_view_trace, Section 4), so the
flow and constraints on the main branch are those of dbfe21d.
`signoff/pending` is empty.

Releases are named by their commit; a clone of the repository carries no
tags.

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
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks | release_1_1 (database as partition_route_sixth) |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks | release_1_1 |
| Setup at SS, partition | WNS >= 0 at 1.25 ns | +116.4 ps | release_1_1 |
| Hold, partition, FF | >= 0, 5 ps kept for flat timing | +6.2 ps in both modes | release_1_1 |
| Setup at SS, top | WNS >= 0 | +43.5 ps | release_1_1 |
| Hold, top, SS / FF | >= 0 | +30.3 / +10.3 ps in both modes, read with the partition views' early arcs | release_1_1 |
| Flat timing over both levels (own check) | setup and hold >= 0 at SS and FF in both modes | func setup +28.9 ps, hold +30.6 ps SS and +6.2 ps FF; shift hold +30.6 ps SS and +6.2 ps FF | `make flat-timing`, release_1_1 |
| Transition limit (sign-off, and own check behind the partition pins) | 320 ps at every pin, SS | sign-off electrical check passes; 0 pins over in flat timing | release_1_1 |
| Clock balance, hub to partition registers (own report) | within 30 ps at SS and FF | 18.6 ps at SS, 21.6 ps at FF | `make top-clock-report`, release_1_1 |
| Clock pin slew (sign-off) | 60 ps | partition 17.5 ps, top 31.3 ps | release_1_1 |
| Clock slew at every tree pin (own check) | 60 ps at SS and FF | partition 46.1 / 46.1 ps, top 52.4 / 50.9 ps | `make clock-slew`, release_1_1 |
| Throughput, matcher and dematcher | >= 12.8 G amplitudes/s | 12.800 and 12.800 | bench test=workload |
| Bench runs on RTL and netlists | all pass | all pass on RTL, gate-level runs pass on both levels | sign-off bench, gatesim, release_1_1 |
| Mutants | 26 of 30, 14 of 20 in control | release bars: partition 28 of 30 and 17 of 20, top 29 of 30 and 18 of 20 at release 1.1; with the top-level testbench alone at f6da9f4, partition 28 of 30 and 18 of 20, top 30 of 30 and 18 of 20 | sign-off mutants, release_1_1; verification description, Section 5.1 |
| Coverage | 90% of lines and branches | at the release, by the top-level testbench alone: partition 100% and 100%, top 100% and 99.7% | sign-off coverage, release_1_1 |
| Transit, port register to partition register and back | at most 5 cycles | 3 to 4 | `make transit` |
| Partition utilization (own check) | 54% of the area left by macros and halos, 2 points of growth | 56.0% on the final database (2,323 of 4,149 um2) | release_1_1 |
| SLVT share (own check) | at most 32% of cells | 5.77% overall, partition 5.59%, top 7.15% | `make slvt-share`, release_1_1 |
| Static IR drop | 1% partition, 2% top (3% shared) | 0.65% partition, 1.75% top | sign-off ir, release_1_1 |
| Power from the workload | recorded | 12.88 mW a partition, 107.9 mW for the block | sign-off power, release_1_1 |
| DRC and LVS | clean | both levels pass (the top's deck on a sample of windows) | sign-off drc, lvs |
| Scan shift through 16 chains (own check) | every chain shifts | 16 of 16, longest 1,321 flops, 21,125 scan flops | `make scan-shift`, release_1_1 |
| Top timing view against flat timing (own check) | every arc within 5 ps, setup and hold, SS and FF, `func` and the scan ports in `shift` | worst 2.0 ps at SS, 1.4 ps at FF in `func`; 2.0 / 1.3 ps in `shift` | `make lib-compare`, release_1_1 |
| Partition timing view against flat timing at the eight copies (own check) | the same, at every pin | FAIL as a listed miss: worst setup -37.4 / +28.2 ps, hold +30.2 / +15.7 ps (SS / FF), at 8 of 58 pin groups | `make part-compare`, release_1_1 |
| Four-state reset check (own check) | no control output unknown | 0 failures on both final netlists | `make reset-xcheck-netlist` |
| Partition port budgets (own check) | SDC, sign-off configuration and specification agree | 0 differences | `make budget-check` |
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

- The partition's timing view differs from flat timing beyond the 5 ps of
  `make part-compare` at 8 of its 58 pin groups (release_1_1, Section 3.2;
  integration notes, Section 6.5), which fails as a listed miss. The worst
  are `idx_data[*]`, -37.4 ps for setup and +30.2 ps for hold at SS, and
  `didx_valid` of `u_part_e4`, +28.2 ps for setup at FF. Three causes are
  traced in the run record partition_view_trace. Six port buffers stand 35 to
  81 um inside the partition, and a Liberty pin cannot carry the wire in
  front of them. The output tables were timed at a stale load. The
  partitions' `scan_out` is held low in the flat netlist only. In a scratch
  layout with those six buffers beside their pins, and with the writer and
  SDC of bec9c92, every pin group agreed within 5 ps except `seq_data[8]`
  of one copy at FF (+6.2 ps for setup). Closing this needs a layout change
  of the partition (port buffers at their pins) and a rebuild of both
  levels. The top's view, which the chip reads, agrees within 2.0 ps, and
  flat timing covers these paths of the top.
- The top's clock balance is set before routing on estimated wires. The
  rebuild at bec9c92 came out 31.9 ps at FF for `u_part_w4` against the
  30 ps limit, where release 1.1 read 21.6 ps, because the hub registers'
  routed latency moved by 12 to 16 ps between the two builds
  (partition_view_trace, Section 4). A balance made on the routed
  top was not written.
- The top's setup margin is +43.5 ps at SS, still on `axi_clk_en` into the
  AXI clock gate, whose 240 um wire lost 72 ps to the transition limit in
  release 1.0 (release_run, Section 4). No fix was tried.
- Partition utilization stands exactly at its limit (55.99%).
- The top's scan chains are not regrouped by clock leaf, as the
  partition's are, so the top carries many hold buffers on scan inputs.
- The post-route ECO stage found nothing to repair on the release top and
  copied it; its one repair so far was on a copy of the third route
  (runs/top_eco_trial.rst).
- Mutants that survive at the release bars, with the reason that no run of
  the top-level testbench reaches them, are listed in the verification
  description, Section 5: three at the top, five in the partition, one of
  which (93) the earlier release runs did not list.
- The timing views carry their early arcs as a second, conditional arc;
  only OpenSTA and OpenROAD were tried as readers (integration notes,
  Section 6.1). The TT views are compared by no check.

## Release record

| Version | Commit | Sign-off | Open |
|---|---|---|---|
| 1.0 | 128f628 | `make signoff` from a clean checkout: SIGNOFF PASS on both levels and every own check passes; `signoff run --release` SIGNOFF PASS on both levels; `make handoff` 30 files (release_run) | the top's timing view differs from flat timing (`make lib-compare` fails, 52 differences at each corner), and the points that stay open above |
| 1.1 | dbfe21d | `make signoff` from a clean checkout: SIGNOFF PASS on both levels and every own check passes; `signoff run --release` SIGNOFF PASS on both levels; `make handoff` 34 files with `make lib-compare` passing in it; timing views of both levels rewritten (release_1_1) | the points above |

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
then writes the top's views, runs `make lib-compare`, stops if it fails, and collects the views for chip integration into
`build/handoff`, with a manifest of checksums (integration notes, Section 6). `make part-compare` compares the partition's view at the top.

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
