# Kapuas-WB

Kapuas-WB is the HBM4 base-die write staging buffer of one channel pair. It takes host write lines from the die-to-die adapter on two 256-bit lanes, holds them in four partitions (one per pseudo-channel) until DRAM timing lets them go, drains them toward the channel controller one line per cycle per partition with a CRC-16, and answers every host read with a hazard verdict. It is built in the ASAP7 kit at 1.0625 GHz as a top level `kwb_top` with four hardened instances of `kwb_part` and 30 two-port 64x64 macros.

![Routed partition kwb_part (partition run 8): data macros in two columns, M5 and M6 straps](runs/kwb_part_route.png)

**Status: not signed off. RTL frozen at commit 8589959**, with one later change for a failing check (the reset of the source queue's lane window, 9cd2a53). `make signoff` was started on a clean clone of commit df3e576, which was brought to 55759a4 (ECO stage changes) before its top reached the ECO stage. Its partition (partition run 8) was routed without violation and its whole `signoff run` passes every check but one setup endpoint at SS, 3.4 ps short, and the record (`runs/signoff.rst`). The partition's ECO stage (`make part-eco`) repairs that endpoint in its own session, but its detailed routing has so far stopped on pins without access point (`DRT-1231`, `runs/part_eco.rst`). The top of that run (top run 10) routed without violation after 103 overflowing gcells in global routing. Its whole `signoff run` before the ECO stage (run by hand on the routed database) passes routing, DRC, LVS, IR drop (1.13%), structure, rtl and gate simulation, and misses setup (-296 ps), hold (-136 ps), slew, clock port skew and the record. Its clock tree, balanced on placement parasitics, spreads the top's flops from 367 to 575 ps once routed, the likely cause of most timing misses and the next work. The ECO stage took its setup to -36 ps and its hold to -69 ps in its own session, and its detailed routing stops on pins without access point (`runs/top_route.rst`). Top run 10 has the denser grid of `runs/top_ir.rst`, clock nets on M4 to M7 and structure allowances with reasons. Every open miss stands in `signoff/pending` with its figure.

## Targets and results

Figures come from the runs named in the last column. `runs/runs.rst` lists every run, and `runs/clock_tree.rst`, `runs/top_route.rst`, `runs/part_eco.rst` `runs/top_ir.rst` and `runs/signoff.rst` are the records of the clock trees, the routing, the ECO stages, the top's grid and the sign-off runs. Bench, coverage and mutant figures come from `signoff` runs on commit afe7bf6 and later.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Ingress, both lanes, random addresses | at least 1.95 lines per cycle | 2.00 | bench `test=workload`, sign-off bench check |
| One partition in and out | at least 0.95 lines per cycle | 1.00 | bench `test=workload` |
| Hazard verdict latency without contention | at most 8 cycles | 6 in the workload, 7 at most (a read in the cycle of the return that frees the last read table entry) | bench, every read without contention checked |
| Bench runs on RTL | all pass | 11 of 11 | `signoff run --only bench`, both levels |
| Coverage (lines, branches) | 90% each | 100%, 99.6% | `signoff run signoff/kwb_top.toml --only coverage` |
| Mutants, top draw (all, control) | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | `signoff run signoff/kwb_top.toml --only mutants` |
| Mutants, partition draw (all, control) | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | `signoff run signoff/kwb_part.toml` |
| Ordering models | no error, no deadlock | 13 of 13 checks pass | `make model` |
| Partition setup at SS, hold at FF, both modes | 0 ps or better | -3.4 ps setup (1 of 14,709 endpoints), +14.7 ps hold | sign-off, partition run 8 |
| Partition clock: sinks after the pin, skew | 160 to 240 ps, 80 ps | 167.9 to 239.2 ps, skew 71.3 ps (routed, SS, pin driven by BUFx8) | `scripts/checks/clock_report.sh`, partition run 8 |
| Top clock: all core sinks of both levels, placement estimate | 380 to 480 ps, skew 100 ps | 379.1 to 460.8 ps (the tree builder's last balancing round, SS) | flow log of top run 10 |
| Partition pin arrival | 230 ps within 10 ps | 222.2, 223.0, 244.2 and 243.7 ps (routed, SS) | `scripts/checks/clock_report.sh`, top run 10 |
| Top clock: all core sinks, routed | 380 to 480 ps, skew 100 ps | 367.0 to 575.4 ps, skew 208.3 ps (SS), 200.4 ps (FF) | `scripts/checks/clock_report.sh`, top run 10 with partition run 8 |
| Hold buffers | under 10% of cell area | 11.5% partition, 12.6% top, 11.8% whole design (routed, top before its ECO stage) | `make check-hold-buffers`, partition run 8 and top run 10 |
| SLVT share of cells | at most 28% | 7.5% partition, 5.0% top, 6.9% whole design (routed) | `make check-vt`, partition run 8 and top run 10 |
| Static IR drop | 0.8% partition, 1.2% top | 0.61% VDD, 0.68% VSS partition | sign-off, partition run 8 |
| Routing, DRC, LVS (partition) | no violation | 0 router violations, DRC and LVS pass | sign-off, partition run 8 |
| Partition power at SS | (estimate) | 47.8 mW, 37.0 mW of it the macros at 1.5 mW each | sign-off, partition run 8 |
| Cells at synthesis | partition estimate 24,000, top 13,000 | 29,409 and about 33,000 | sign-off size check (partition run 8), ORFS synthesis |
| Top global routing | no overflow | 103 gcells after ten passes (166 in top run 8) | top run 10 |
| Top setup at SS, hold at FF | 0 ps or better | -295.6 ps, -136.0 ps (top run 10 before its ECO stage; -129.2 and -38.9 ps in top run 8) | sign-off, top run 10 |
| Top IR drop, power at SS | 1.2%, (estimate) | 1.03% VDD, 1.13% VSS (10.46% and 10.29% in top run 8, before the grid of `runs/top_ir.rst`); 287.1 mW | sign-off, top run 10 |
| Top routing, DRC, LVS | no violation | 0 router violations, DRC (deck on 176 of the 880 windows that sign-off draws) and LVS pass | sign-off, top run 10 |
| RTL against the top's final netlist | equal | 6 of 6 items pass | sign-off rtl check, top run 10 |

## Using it

The test command, which `.ci/run` calls:

    make ci

It runs the function group of `signoff` on both levels (design, bench, mutants), the partition through placement with the floorplan check, the top's synthesis, `signoff run --early` on both levels, and the project's own checks with their bad inputs. It takes about 20 minutes on 15 cores.

Other targets: `make lint`, `make model` (Murphi models, needs the Debian package `rumur`), the flow by level and stage (`make part-synth`, `part-place`, `part-cts`, `part-route`, `part-finish`, `part-eco`, `part-abstract`, and the same for `top-`), `make handoff` (GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and SDC of both levels, as the integration notes list them), `make check-own`, `make check-final` and the single checks in `scripts/checks.mk`, `make picture ODB=... PNG=...`.

`make signoff` rebuilds both levels from a clean checkout to GDS (the partition and its views for SS, TT and FF, then the top and its ECO stage), writes the top's bump sites, runs `signoff run` on the partition beside the top's flow and on the top beside the project's own checks on the final layouts (four-state reset, Vt mix, hold buffers, utilization, clock window, scan shift, flat timing), and names the steps that failed. It takes hours and is not part of CI. Its first run from a clean clone reached the top's ECO stage in about five hours; the top's ECO routing has not finished yet.

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module, and rumur for the models. `scripts/install.sh` stops the build when one is missing.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file; macro, clock gate and divider wrappers |
| `sim/` | simulation models of the macro and of the clock gate cell |
| `tb/` | self-checking top-level testbench and transaction-level reference model |
| `model/` | Murphi models of the ordering rules |
| `flow/` | SDC by level and mode, ORFS configurations and Tcl hooks for floorplan, pins, macros, power grid, scan |
| `scripts/` | CI driver, floorplan check, own checks (`scripts/checks/`), layout pictures |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, ordering models, test plan |
| `runs/` | table of runs and the records of the runs that decided something |
| `tests/cases/` | bad inputs of the project's own checks |
