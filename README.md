# Kapuas-WB

Kapuas-WB is the HBM4 base-die write staging buffer of one channel pair. It takes host write lines from the die-to-die adapter on two 256-bit lanes, holds them in four partitions (one per pseudo-channel) until DRAM timing lets them go, drains them toward the channel controller one line per cycle per partition with a CRC-16, and answers every host read with a hazard verdict. It is built in the ASAP7 kit at 1.0625 GHz as a top level `kwb_top` with four hardened instances of `kwb_part` and 30 two-port 64x64 macros.

![Routed partition kwb_part (partition run 7): data macros in two columns, M5 and M6 straps](runs/kwb_part_route.png)

**Status: not signed off.** The partition is routed, has its GDS and views, and has had a whole `signoff run` (partition run 7): 22 checks pass, and gate simulation, the RTL comparison, IR drop, setup and hold (by at most 19 ps), a port buffer, a port driver and the record fail. Gate simulation and the port driver pass since (fixes of commits 99bc20f and 4b68f36; gate simulation rerun on the same layout). Each miss stands in `signoff/pending` with its figure, and a scripted ECO stage on the routed database (`make part-eco`) repairs the timing and port buffer misses in its session but has not routed yet (it stops on `DRT-1231` at one flop's pin). The top is placed and clocked (top run 7), but its global routing did not converge within the session and was stopped, so the top has no routed database and no sign-off run yet. The RTL is not frozen.

## Targets and results

Figures come from the runs named in the last column. `runs/runs.rst` lists every run, and `runs/clock_tree.rst` and `runs/signoff.rst` are the records of the clock trees and of the first sign-off run. Bench, coverage and mutant figures come from `signoff` runs on commit afe7bf6 and later.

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
| Partition setup at SS, hold at FF, both modes | 0 ps or better | -19.3 ps setup, -8.9 ps hold (4 hold endpoints) | sign-off, partition run 7 |
| Partition clock: sinks after the pin, skew | 160 to 240 ps, 80 ps | 180 to 238 ps, 58 ps (routed, SS) | `scripts/checks/clock_report.sh`, partition run 7 |
| Top clock: all core sinks of both levels | 380 to 480 ps, skew 100 ps | 395 to 461 ps, 66 ps (placement estimate, trial top) | `runs/clock_tree.rst` |
| Partition pin arrival | 230 ps within 10 ps | 230.3 to 231.3 ps (estimate, top run 7) | top clock trunk report |
| Hold buffers | under 10% of cell area | 5.5% partition (routed) | `make check-hold-buffers`, partition run 7 |
| SLVT share of cells | at most 28% | 8.5% partition (routed) | `make check-vt`, partition run 7 |
| Static IR drop | 0.8% partition, 1.2% top | 0.93% VDD, 0.95% VSS partition | sign-off, partition run 7 |
| Routing, DRC, LVS (partition) | no violation | 0 router violations, DRC and LVS pass | sign-off, partition run 7 |
| Partition power at SS | (estimate) | 47.7 mW, 37.0 mW of it the macros at 1.5 mW each | sign-off, partition run 7 |
| Cells at synthesis | partition estimate 24,000, top 13,000 | 29,082 and about 33,000 | sign-off size check, ORFS synthesis |
| Top setup, hold, IR drop, DRC, LVS | as in `signoff/kwb_top.limits.toml` | not measured yet | needs the routed top |

## Using it

The test command, which `.ci/run` calls:

    make ci

It runs the function group of `signoff` on both levels (design, bench, mutants), the partition through placement with the floorplan check, the top's synthesis, `signoff run --early` on both levels, and the project's own checks with their bad inputs. It takes about 20 minutes on 15 cores.

Other targets: `make lint`, `make model` (Murphi models, needs the Debian package `rumur`), the flow by level and stage (`make part-synth`, `part-place`, `part-cts`, `part-route`, `part-finish`, `part-eco`, `part-abstract`, and the same for `top-`), `make check-own`, `make check-final` and the single checks in `scripts/checks.mk`, `make picture ODB=... PNG=...`.

`make signoff` rebuilds both levels from a clean checkout to GDS (the partition, its views for SS, TT and FF, then the top), writes the top's bump sites, runs `signoff run` on the partition and then the top, and runs the project's own checks on the final layouts (four-state reset, Vt mix, hold buffers, utilization, clock window, scan shift, flat timing). It takes hours and is not part of CI.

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
| `doc/` | specification, interface, design review, ordering models, test plan |
| `runs/` | table of runs and the records of the runs that decided something |
| `tests/cases/` | bad inputs of the project's own checks |
