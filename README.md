# Kapuas-WB

Kapuas-WB is the HBM4 base-die write staging buffer of one channel pair. It takes host write lines from the die-to-die adapter on two 256-bit lanes, holds them in four partitions (one per pseudo-channel) until DRAM timing lets them go, drains them toward the channel controller one line per cycle per partition with a CRC-16, and answers every host read with a hazard verdict. It is built in the ASAP7 kit at 1.0625 GHz as a top level `kwb_top` with four hardened instances of `kwb_part` and 30 two-port 64x64 macros.

![Placed top level: four partitions in a row, landing macros in the north band](runs/kwb_top_place.png)

**Status: not signed off.** The RTL, its testbench and the ordering models are complete, and both levels are placed on their designed floorplans within the placement goal. The top does not route yet (16,504 global-route overflows in top run 4). Clock trees, routing, GDS and the full sign-off run have not been made yet. Open faults are listed in the design review (F-1, F-5, F-6).

## Targets and results

Figures are from the runs named in the last column; `runs/runs.rst` lists every run. Bench, coverage and mutant figures come from `signoff` runs on commit 8c9459c (the CI run of that commit passed all 16 steps); placement figures come from partition run 4 and top run 5, whose top RTL is commit a732afd. Open misses stand in `signoff/pending`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Ingress, both lanes, random addresses | at least 1.95 lines per cycle | 2.00 | bench `test=workload`, sign-off bench check |
| One partition in and out | at least 0.95 lines per cycle | 1.00 | bench `test=workload` |
| Hazard verdict latency without contention | at most 8 cycles | 6 in the workload; 7 to 9 in three cases listed as F-6 in the design review | bench `test=workload` |
| Bench runs on RTL | all pass | 11 of 11 | `signoff run --only design,bench`, both levels |
| Coverage (lines, branches) | 90% each | 100%, 99.6% | `signoff run signoff/kwb_top.toml --only coverage` |
| Mutants, top draw (all, control) | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 | `signoff run signoff/kwb_top.toml --only mutants` |
| Mutants, partition draw (all, control) | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | `signoff run signoff/kwb_part.toml --only mutants` |
| Ordering models | no error, no deadlock | 13 of 13 checks pass | `make model` |
| Partition placed WNS at SS (ideal clocks) | -47 ps or better | -4.8 ps | `runs/placement.rst`, partition run 4 |
| Top placed WNS at SS (ideal clocks) | -47 ps or better | +12.6 ps | `runs/placement.rst`, top run 5 |
| Partition starting utilization | 56% | 56% (57.2% placed) | `runs/placement.rst`, partition run 4 |
| SLVT share of cells | at most 28% | 13.2% partition, 5.6% top (placed) | `make check-vt` on placed databases |
| Cells at synthesis | partition estimate 24,000, top 13,000 | 28,841 and 33,189 | ORFS synthesis reports, `runs/runs.rst` |
| Setup and hold at SS and FF, skew, insertion delay, IR drop, DRC, LVS | as in `signoff/*.limits.toml` | not measured yet | needs the routed layout |

## Using it

The test command, which `.ci/run` calls:

    make ci

It runs the function group of `signoff` on both levels (design, bench, mutants), the partition through placement with the floorplan check, the top's synthesis, `signoff run --early` on both levels, and the project's own checks with their bad inputs. It takes about 20 minutes on 15 cores.

Other targets: `make lint`, `make model` (Murphi models, needs the Debian package `rumur`), `make part-synth part-floorplan part-place`, `make top-synth top-floorplan top-place`, `make part-abstract`, `make check-own` and the single checks in `scripts/checks.mk`, `make picture ODB=... PNG=...`.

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
