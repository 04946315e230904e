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

**Status: not signed off.** Both levels are routed to GDS at full size. The
partition gives SIGNOFF PASS (partition_route_third, run at f83a9e8). The top
(top_route_third, run at 509ec10) passes every sign-off check but three,
which stand open in `signoff/pending`: hold in scan shift misses by 8.3 ps on
five AXI inputs, one flop's clock pin has 71.4 ps of slew at TT against 60
ps, and the 16 `scan_in` ports reach the partitions without a port buffer.
Of the project's own checks the clock slew (60 ps at every tree pin), the
partition's utilization on the final database and flat setup at SS on a
scan path fail. Every miss stands in `signoff/pending` with its figure and
cause.

The RTL is frozen at f83a9e8. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit message.

## Targets and results

The figures are those of the runs named, from the sign-off command unless
marked as the project's own check. Figures through a bank rest on the SRAM's
typical timing view only and are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks | partition_route_third, f83a9e8 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF OPEN, 26 checks pass, slack, clocks and electrical open | top_route_third, 509ec10 |
| Setup at SS, partition | WNS >= 0 at 1.25 ns | +37.6 ps | partition_route_third |
| Hold at FF, partition | >= 0 | +1.6 ps | partition_route_third |
| Setup at SS, top | WNS >= 0 | +5.0 ps | top_route_third |
| Hold, top, func SS / func FF / shift SS | >= 0 | +28.2 / +7.0 / -8.3 ps | top_route_third |
| Flat timing over both levels (own check) | setup and hold >= 0 at SS and FF | setup -123.5 ps at SS (scan_in[0] into u_part_w1 in func), hold +26.2 ps at SS and +1.6 ps at FF | `make flat-timing`, top_route_third |
| Clock balance, hub to partition registers (own report) | within 30 ps at SS and FF | 22.1 ps at SS, 7.9 ps at FF | `make top-clock-report`, top_route_third |
| Clock pin slew at TT (sign-off) | 60 ps | partition passes, top 71.4 ps on 1 of 2,073 pins | both runs |
| Clock slew at every tree pin (own check) | 60 ps at SS and FF | partition 110.6 / 119.3 ps, top 161.1 / 174.9 ps | `make clock-slew` |
| Throughput, matcher and dematcher | >= 12.8 G amplitudes/s | 12.800 and 12.800 | bench test=workload |
| Bench runs on RTL and netlists | all pass | 10 of 10 on RTL, gate-level runs pass on both levels | sign-off bench, gatesim |
| Mutants | 26 of 30, 14 of 20 in control | pass on both levels | sign-off mutants |
| Coverage | 90% of lines and branches | partition 100% and 98.7%, top 100% and 99.7% | sign-off coverage |
| Transit, port register to partition register and back | at most 5 cycles | 3 to 4 | `make transit` |
| Partition utilization (own check) | 54% of the area left by macros and halos | 54.0% placed, 59.1% on the final database | partition_route_third |
| SLVT share (own check) | at most 32% of cells | 5.16% overall, partition 4.96%, top 6.93% | `make slvt-share`, both final databases |
| Static IR drop | 1% partition, 2% top (3% shared) | 0.76% partition, 1.11% top | sign-off ir |
| Power from the workload | recorded | 8.14 mW a partition, 70.0 mW for the block | sign-off power |
| DRC and LVS | clean | both levels pass (top DRC on 405 of 2,025 windows) | sign-off drc, lvs |
| Scan shift through 16 chains (own check) | every chain shifts | 16 of 16, 1,320 to 1,321 flops, 21,125 scan flops | `make scan-shift`, top_route_third |
| Four-state reset check (own check) | no control output unknown | 0 failures on RTL and on both final netlists | `make reset-xcheck`, `make reset-xcheck-netlist` |
| Channels between partitions (own check) | at most 10 um | 9.18 um | `make check-floorplan` |
| Keep-out 30 x 30 um (own check) | clear of cells and M1 to M7 wires | clear of cells, blocked on M1 to M7 | `make check-floorplan` |

The outline of each level is given in the following table.

| Level | Die | Core | Cells placed |
|---|---|---|---|
| Partition | 193.86 x 92.34 um (17,901 um2) | 191.70 x 90.18 um (17,288 um2) | 17,937 (15,195 from synthesis) |
| Top | 449.82 x 444.42 um (199,909 um2) | 197,982 um2 | 16,172 at the top, 122,298 on both levels |

The trial synthesis gave 15,600 cells per partition against the plan's
22,000, with the function complete at two engine pairs, the largest count
that the plan allows. The specification gives the measured size, and the
design is neither padded nor cut.

## Test command

    bash .ci/run

It runs `scripts/ci.sh`: the reference model check and its deliberate
failure, the partition unit bench, `signoff run signoff/chubut_dm.toml --only
lock,design,bench,coverage,mutants`, the transit check and its self-test, the
partition flow through global placement with its constraint, macro and
supply checks, `signoff run --early` on both levels, and the floorplan check
with its bad inputs. It ends with a line `ci: N passed, N failed`.

`make signoff` builds both levels to GDS from the checkout, writes the
partition's views, runs the sign-off command on each level and then the
project's own checks. It takes about two hours at 8 threads and runs outside
CI.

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
