# Chubut-DM

Chubut-DM is the multiset-ranking distribution matcher and dematcher of a
coherent DSP's PCS-64QAM modes, in ASAP7 at 800 MHz. The matcher unranks each
30-bit index of the client payload into a sequence of 20 four-level
amplitudes of fixed composition, and the dematcher ranks received sequences
back into payload, at 12.8 G amplitudes/s in each direction. The block is a
spine with eight copies of one hardened partition, each holding two matcher
and two dematcher engines with their own table copies in 16 SRAM macros
(128 in all).

![Top level after global routing](runs/img/top_5_1_grt.png)

**Status: not signed off.** Both levels are routed to GDS at full size. The
partition's sign-off run fails two checks (gate-level simulation and slew on
nine pins) and passes the rest, DRC, LVS and IR drop included. The top
misses setup at its AXI clock gate, hold and the clock balance, and several
of its sign-off checks could not read its final netlist. Every miss stands
in `signoff/pending` with its figure. The figures below come from the runs
and commits named in the table.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, partition (sign-off, extracted) | WNS >= 0 at 1.25 ns | +18.0 ps | partition_route_second, 437b4d6 |
| Hold at FF, partition (sign-off, extracted) | >= 0, 5 ps kept for flat timing | +6.6 ps | partition_route_second, 437b4d6 |
| Setup at SS, top (sign-off, extracted) | WNS >= 0 | -78.3 ps, `axi_clk_en` to the AXI clock gate | top_route_first, 6a32bf8 |
| Hold, top (sign-off, extracted) | >= 0 | -11.3 ps at FF, -28.2 ps in shift | top_route_first, 6a32bf8 |
| Flat timing over both levels | setup and hold >= 0 at SS and FF | setup -29.5 ps, hold -61.4 ps at SS; FF not finished | `make flat-timing`, top_route_first |
| Clock balance, hub to partition registers | within 30 ps at SS and FF | 45.6 ps at SS, 28.0 ps at FF | top_route_first, 6a32bf8 |
| Throughput, matcher | >= 12.8 G amplitudes/s | 12.800 | bench test=workload, 2414b44 |
| Throughput, dematcher | >= 12.8 G amplitudes/s | 12.800 | same |
| Bench runs on the RTL | all pass | 10 of 10 | `signoff --only bench`, 2414b44 |
| Mutants | 26 of 30, 14 of 20 in control | top 28 and 18; partition 93% and 90% | `signoff --only mutants`, 2414b44 and 4b2961e |
| Coverage | 90% of lines and branches | 100.0% lines, 99.2% branches | `signoff --only coverage`, 2414b44 |
| Gate-level simulation | every run from random starts | fails at power-up on a spine assertion | partition sign-off, 437b4d6 |
| Transit, port register to partition register and back | at most 5 cycles | 3 to 4 | `make transit`, 0e9e286 |
| Partition utilization | 54% of the area left by macros and halos | 54.0% placed, 60.3% routed | placement 52d9c12, route 437b4d6 |
| SLVT share | at most 32% of cells | 7.33% overall, partition 7.42% | `make slvt-share`, global route and 437b4d6 |
| Static IR drop, partition | 1% | 0.95% | partition sign-off, 437b4d6 |
| Static IR drop, top | 2% | 2.18% from the flow's own analysis, not the sign-off figure | top_route_first, 6a32bf8 |
| DRC and LVS, partition | clean | pass | partition sign-off, 437b4d6 |
| DRC and LVS, top | clean | not run | |
| Clock slew at every tree pin | 60 ps | 111.3 ps at SS in the partition | `make clock-slew`, 437b4d6 |
| Four-state reset check | no control output unknown | 0 failures on the RTL | `make reset-xcheck`, 5ff33f8 |
| Scan shift through 16 chains | every chain shifts | not traced yet (0 of 16) | `make scan-shift`, global route |
| Channels between partitions | at most 10 um | 9.18 um | `make check-floorplan`, 755a195 |
| Keep-out 30 x 30 um | clear of cells and M1 to M7 wires | clear of cells, blocked on M1 to M7 | `make check-floorplan`, 755a195 |
| Cells | about 188,000 planned | 136,917 placed (8 x 15,715 + 11,197), taps aside | placement |

The trial synthesis gave 15,600 cells per partition against the plan's
22,000, with the function complete at two engine pairs, the largest count
that the plan allows. The specification gives the measured size, and the
design is neither padded nor cut. The SRAM has a typical timing view only,
so every figure through a bank is an estimate.

The RTL is not frozen yet. The gate-level failure needs a change to the
spine's assertions (its cause is in `signoff/pending`), and the
top's clock structure may need the partitions on the register tree.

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
