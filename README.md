# Chubut-DM

Chubut-DM is the multiset-ranking distribution matcher and dematcher of a
coherent DSP's PCS-64QAM modes, in ASAP7 at 800 MHz. The matcher unranks each
30-bit index of the client payload into a sequence of 20 four-level
amplitudes of fixed composition, and the dematcher ranks received sequences
back into payload, at 12.8 G amplitudes/s in each direction. The block is a
spine with eight copies of one hardened partition, each holding two matcher
and two dematcher engines with their own table copies in 16 SRAM macros
(128 in all).

![Top level after placement](runs/img/top_place.png)

**Status: not signed off.** Both levels are placed at full size. Clock tree,
routing, GDS and the sign-off run of either level have not been completed
yet. The figures below come from the commits named in the table.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS (placed, ideal clocks) | 1.25 ns, WNS >= 0 | partition +208.3 ps, top +132.9 ps | placement, 52d9c12 and 755a195 |
| Hold at FF (placed, before repair) | >= 0 | partition -16.5 ps, top +13.5 ps | placement, 52d9c12 and 755a195 |
| Throughput, matcher | >= 12.8 G amplitudes/s | 12.800 | `signoff --only bench`, test=workload, 2414b44 |
| Throughput, dematcher | >= 12.8 G amplitudes/s | 12.800 | same |
| Bench runs on the RTL | all pass | 10 of 10 | `signoff --only bench`, 2414b44 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | `signoff --only mutants`, 2414b44 |
| Coverage | 90% lines and branches | 100.0% lines, 99.2% branches | `signoff --only coverage`, 2414b44 |
| Transit, port register to partition register and back | at most 5 cycles | 3 to 4 | `make transit`, 0e9e286 |
| Partition utilization | 54% of the area left by macros and halos | 54.0% | placement, 52d9c12 |
| SLVT share | at most 32% of cells | 8.58% (partition 8.47%, top 9.85%) | `make slvt-share`, placed, c10bdb3 |
| Four-state reset check | no control output unknown | 0 failures | `make reset-xcheck`, RTL, after the response-gate fix |
| Channels between partitions | at most 10 um | 9.18 um | `make check-floorplan`, 755a195 |
| Keep-out 30 x 30 um | clear of cells and M1 to M7 wires | clear of cells (wires: not routed yet) | `make check-floorplan`, 755a195 |
| Cells | about 188,000 planned | 136,917 placed (8 x 15,715 + 11,197), taps aside | placement |
| Static IR drop | 3% (1% partition, 2% top) | not measured yet | |
| Flat setup and hold, both levels, SS and FF | >= 0 | not measured yet (no tree, no parasitics) | |
| Clock balance, hub to partitions | within 30 ps at SS and FF | not measured yet | |
| Scan shift through 16 chains | every chain shifts | not measured yet (chains not stitched) | |
| DRC, LVS, antennas | clean | not run yet | |
| Sign-off command, both levels | SIGNOFF PASS | not run yet beyond `--only` and `--early` | |

The trial synthesis gave 15,600 cells per partition against the plan's
22,000, with the function complete at two engine pairs, the largest the plan
allows. The planned size in the specification is corrected to the measured
one, and the design is neither padded nor cut.

## Test command

    bash .ci/run

It runs `scripts/ci.sh`: the reference model check and its deliberate
failure, the partition unit bench, `signoff run signoff/chubut_dm.toml --only
lock,design,bench,coverage,mutants`, the transit check and its self-test, the
partition flow through global placement with its constraint, macro and
supply checks, `signoff run --early` on both levels, and the floorplan check
with its bad inputs. It ends with a line `ci: N passed, N failed`.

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
