# Kapuas-WB

Kapuas-WB is the HBM4 base-die write staging buffer of one channel pair. It takes host write lines from the die-to-die adapter on two 256-bit lanes, holds them in four partitions (one per pseudo-channel) until DRAM timing lets them go, drains them toward the channel controller one line per cycle per partition with a CRC-16, and answers every host read with a hazard verdict. It is built in the ASAP7 kit at 1.0625 GHz as a top level `kwb_top` with four hardened instances of `kwb_part` and 30 two-port 64x64 macros.

![Top kwb_top of top run 28 after its sixth ECO iteration: four partitions in a row, landing macros in two groups in the north band, cells drawn without the power grid](runs/kwb_top_run28_eco6.png)

**Status: not signed off. Three misses of the project's own checks stand in `signoff/pending`, and nothing is signed off while one stands: the top's clock window on top run 28, which was laid out on partition run 16 (the clock pins of the data macros of partitions 0 and 1 at 481.4 to 488.4 ps against 380 to 480, and a skew of 102.1 ps over all core sinks of both levels, against 100). The partition was laid out again on the flow of 1a88a7a (partition run 18, from the placement of the flow that frees the two-input xp cells) and signed off: SIGNOFF PASS kwb_part, 28 passed, setup +6.3 ps at SS, hold +2.9 ps at FF, static drop 0.61%, clock pin slew 47.8 ps at TT, recorded in `runs/signoff.csv`; its own checks, run on it alone, pass (utilization 55.8% at the floorplan, sinks 182.6 to 237.3 ps after the pin at SS, skew 54.7 ps). The top is not yet laid out on partition run 18, so the rest of this paragraph describes the layouts of partition run 16 and top run 28. The RTL carries the repairs of the early fetch return, the read hold and the register block's release (2992f1e), with their tests (2af7e51), and both levels of it are laid out, from one `make signoff` on a clean clone whose top ECO stage was finished by hand in the clone with two modes written for it (flavor, b74887e; clock, f6f7a62). On these layouts `signoff` passes both levels: the partition (partition run 16) SIGNOFF PASS kwb_part, 29 passed, setup +6.1 ps at SS, hold +7.6 ps at FF; the top (top run 28 after six ECO iterations) SIGNOFF PASS kwb_top, 28 passed, setup +5.5 ps at SS, hold +8.1 ps at FF, port skew 46.2 ps against 47, IR drop 1.17%, 290.2 mW, DRC and LVS clean, run in the clone as `make signoff` runs it, after the partition's own run there, with `--record` (`runs/signoff.csv`; `runs/closure.rst`, Layout of the interface repairs). The project's own checks on these layouts (`make check-final`) pass flat timing (no path under 0 ps at SS or FF in either mode), hold cells, Vt mix, the four-state reset and the scan shift through all 20 chains of both levels, and report the utilization and the clock window open, as listed (`check-final: 5 passed, 2 open (signoff/pending) check-utilization check-clock, 0 failed`, in the clone of that run at c2ce4b2).** Release 1.0 (`doc/release_notes.rst`) is built from the routed databases of partition run 13 after its ECO stage and top run 25 after its ninth ECO, from the RTL of commit 1f8c91c. It passed sign-off (SIGNOFF PASS kwb_part, 29 passed; SIGNOFF PASS kwb_top, 29 passed; setup +3.6 ps at SS and hold +4.3 ps at FF), on partition views that were later found to misstate the partition.

Flat timing, the one own check that failed on release 1.0, was traced to the partition's timing views (`runs/closure.rst`, Flat timing and the partition's views; Feeds, views without derates and the hold share). They took an ideal edge at every input, read the SDC before the extraction, gave the top their longest paths for early paths too, and, since `write_timing_model` takes no derate, carried undrated setup and hold values (partition 0's reset input: 407.9 ps against 446.7 ps derated). The views now take an 80 ps limit at every data input, read the extraction first, give setup as a derated table over the input edge and hold derated at an ideal edge, and the top scales their delay arcs by 0.83 for early paths.

Before the interface repairs, `make signoff` on a clean clone carried the ECO stage as iterations judged by the level's own timing reading. Its partition (partition run 14) passes sign-off after one ECO iteration (SIGNOFF PASS kwb_part, 28 passed: setup +5.5 ps at SS, hold +8.0 ps at FF). Its top (top run 26) routed with 7 overflowing gcells at global routing and no violation, at setup -47.8 ps and hold -26.5 ps on the flow's extraction. The first ECO iteration of `make signoff` stopped on GRT-0703, the remaining steps were run by hand in the clone, and after the stage's three iterations two func-mode scan inputs of partition 3 still missed setup by 25.2 ps. Three more iterations were then run by hand in the clone, each with the stage as it stood: the fourth rebuilt the long port-to-partition feeds and met timing on the old views (sign-off passed every timing, routing, DRC, LVS and IR check, setup +2.6 ps, hold +4.5 ps), the fifth took the derated views and a hold cell step and missed setup by 13.6 ps at one partition input, and the sixth rebuilt register-driven feeds as well. The sixth met the timing reading on the derated views, and sign-off: SIGNOFF PASS kwb_top, 28 passed, with setup +4.6 ps at SS and hold +8.3 ps at FF, recorded in `runs/signoff.csv` (`runs/signoff.rst`, Top run 26 after its sixth ECO iteration). On the same layouts the own checks of `make check-final` pass: flat timing (setup +4.6 ps at SS, hold +8.3 ps at FF), clock window, hold cells (9.92% of the top's cell area), Vt mix, utilization, the four-state reset on the netlists and the scan shift through all 20 chains of both levels (`check-final: 7 passed, 0 failed`).

## Targets and results

Figures come from the runs named in the last column. `runs/runs.rst` lists every run, and `runs/clock_tree.rst`, `runs/top_route.rst`, `runs/part_eco.rst` `runs/top_ir.rst` and `runs/signoff.rst` are the records of the clock trees, the routing, the ECO stages, the top's grid and the sign-off runs. Bench, coverage and mutant figures come from `signoff` runs on commit afe7bf6 and later. `runs/closure.rst` is the record of the closure runs of this build (partition runs 11 to 13 and the ECO of 13, top runs 17 to 25).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Ingress, both lanes, random addresses | at least 1.95 lines per cycle | 2.00 | bench `test=workload`, sign-off bench check |
| One partition in and out | at least 0.95 lines per cycle | 1.00 | bench `test=workload` |
| Read commands, both ports with a registering adapter | at least 1.95 per cycle | 2.00 (1.534 with four-entry read queues) | bench `test=reads`, sign-off bench check of partition runs 11 to 13 |
| Hazard verdict latency without contention | at most 8 cycles | 6 in the workload, 7 at most (a read in the cycle of the return that frees the last read table entry) | bench, every read without contention checked |
| Bench runs on RTL | all pass | 12 of 12 | `signoff run --only bench`, both levels, with the testbench of the issue 24 repairs |
| Coverage (lines, branches) | 90% each | 100%, 99.6% | `signoff run signoff/kwb_top.toml --only coverage`, same testbench |
| Mutants, top draw (all, control) | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `signoff run signoff/kwb_top.toml --only design,bench,coverage,mutants`, same testbench |
| Mutants, partition draw (all, control) | 26 of 30, 14 of 20 | 29 of 30 (survivor 18 proved unobservable at the bank queues' outputs by `make proof`), 20 of 20 | `signoff run signoff/kwb_part.toml --only design,bench,coverage,mutants`, same testbench; `make proof` |
| Ordering models | no error, no deadlock | 13 of 13 checks pass | `make model` |
| Partition setup at SS, hold at FF, both modes | 0 ps or better | +6.3 ps setup, +2.9 ps hold (partition run 18 after two ECO iterations; -4.9 and -9.9 ps before them on the flow's extraction); partition run 16: +6.1 and +7.6 ps | sign-off, partition runs 18 and 16 |
| Partition clock: sinks after the pin, skew | 160 to 240 ps, 80 ps | 182.6 to 237.3 ps, skew 54.7 ps (routed, SS; data macros 218.1 to 234.8 ps), partition run 18; partition run 16 missed (data macro clock pins at up to 251.1 ps) | clock report on the routed partition alone, partition run 18 |
| Top clock: all core sinks of both levels, placement estimate | 380 to 480 ps, skew 100 ps | 379.1 to 460.8 ps (the tree builder's last balancing round, SS) | flow log of top run 10 |
| Partition pin arrival | 230 ps within 10 ps | 236.4, 237.3, 226.2 and 224.2 ps routed at SS (top run 28 after its sixth ECO iteration; 236.2, 237.2, 226.3 and 224.3 ps before the ECO) | `make check-final` clock report, top run 28 |
| Top clock: all core sinks, routed | 380 to 480 ps, skew 100 ps | 386.3 to 488.4 ps, skew 102.1 ps at SS over all 38,008 core sinks of both levels, a miss, open in `signoff/pending`: the data macro clock pins of partitions 0 and 1 (six each) at 481.4 to 488.4 ps; the top's own registers 386.3 to 476.7 ps; 67.5 ps within each partition (top run 28 after its sixth ECO iteration) | `make check-final` clock report, top run 28 |
| Top clock: top sinks on global-route parasitics (derated) | (estimate; 478 ps derated maps to about 420 ps extracted) | 472.5, 476.9, 485.9, 502.0, 509.2 ps at 0, 1, 50, 99 and 100% (top run 22; 467.9 to 616.5 ps in top run 17 with the macros in one row, 471.1 to 542.4 ps in top run 15) | global routing step, top runs 22, 17 and 15 |
| Hold buffers | under 10% of cell area | 4.26% partition (partition run 18); 9.84% top, 5.63% whole design (top run 28 after its sixth ECO iteration, with partition run 16) | hold buffer check on partition run 18 alone; `make check-final`, top run 28 |
| Partition utilization at the floorplan | 56% +/- 1 | 55.8% (4,879.1 um2 of cells), 61.4% routed (partition run 18); 58.2% in partition run 16 | utilization check on partition run 18 alone |
| SLVT share of cells | at most 28% | 13.4% partition (partition run 18); 6.2% top, 7.9% whole design (top run 28, with partition run 16's 8.5%) | Vt check on partition run 18 alone; `make check-final`, top run 28 |
| Static IR drop | 0.8% partition, 1.2% top | 0.61% partition (3.82 mV at data macro 1, partition run 18; 0.94% in partition run 17 at the meta macro's pin buffers); 1.17% top (top run 28 after its sixth ECO iteration) | sign-off |
| Routing, DRC, LVS (partition) | no violation | 0 router violations, DRC and LVS pass | sign-off, partition run 18 |
| Partition power at SS | (estimate) | 47.7 mW (partition run 18; 37.0 mW of it the macros in partition run 9) | sign-off, partition run 18 |
| Cells at synthesis | partition estimate 24,000, top 13,000 | 31,640 and 37,802 | sign-off size check, partition run 18 and top run 28 |
| Top global routing | no overflow | 0 after ten passes with the landing macros in two groups (top runs 20 and 22); 1,826 in top run 17 with one row and read queues of eight entries; 101 gcells in top run 15 | global routing step, top runs 17 to 22 |
| Top setup at SS, hold at FF | 0 ps or better | +5.5 ps setup, +8.1 ps hold at FF (both modes), top run 28 after its sixth ECO iteration; -44.7 and -39.2 ps routed before the ECO; top run 26 on the RTL before the repairs: +4.6 and +8.3 ps | sign-off, top run 28 |
| Top slew, clock-pin slew | 320 ps, 60 ps at TT | no pin over either at any corner; clock pins at most 38.9 ps (top run 28 after its sixth ECO iteration) | sign-off, top run 28 |
| Top IR drop, power at SS | 1.2%, (estimate) | 1.17% (7.3 mV); 290.2 mW with each partition's own run counted (top run 28 after its sixth ECO iteration) | sign-off, top run 28 |
| Top routing, DRC, LVS | no violation | 0 router violations, DRC and LVS pass (top run 28 after its sixth ECO iteration) | sign-off, top run 28 |
| RTL against the top's final netlist | equal | pass | sign-off rtl check, top runs 14 and 15 |

## Known weaknesses

- Mutant 18 of the partition's draw (`insert_here[2]` stuck at 1 where the head slot of bank 2 takes an insert) survives every bench run. `make proof` proves by k-induction (SymbiYosys, smtbmc with z3) that no output of the bank queues can show it, given that no bank is offered a 65th line, which a second proof shows for the ingress. That second proof assumes that the steering queue presents a line only in the cycle after the partition's ready, which was read in the RTL and not proved. The sign-off's own proof stays undecided (`formal/README.md`).
- A clock gate that loses its test enable is caught only on the partitions' address gates (the `registers` run fills every slot, raises `test_mode` and expects every held line to miss). The other gates are not checked, and scan shift is left to the project's own scan check on the netlists.
- The partition's setup margin is a few ps either way: +2.1 ps in partition run 9, -5.1 ps at one endpoint in partition run 13 before its ECO, +5.2 ps after it. The thread count is fixed, and the ECO stage repairs such endpoints on the routed database.
- The ECO stage routes anew the input nets of every flop within 5 um of a changed cell, because detailed routing stopped on such pins without access point (DRT-1231). On the top that was up to 16,717 nets, and their new routes leave the crowded strip above the partitions and come back: after the fourth ECO of top run 25, 39 pins exceeded the slew limit. The repair mode judges changed nets by a placement estimate, puts a repeater at the centre of every routed wire with a pin over 288 ps, and runs again on its own result while its timing reading misses. In top run 28 the nets that its first iteration made or changed routed at up to ten times their bounding box (422 um of wire for 57 um), which took setup from -44.7 to -330.2 ps, and four iterations left -56.9 ps at the read steering registers, whose paths the setup repair, on its estimates, did not see as the worst; the flavor mode closed them on the extraction (`runs/closure.rst`, Layout of the interface repairs). That reading is the project's, not sign-off's: it matched sign-off's setup to 0.1 ps on both levels and hold on the partition, but read hold at FF in shift mode 2 ps better than sign-off on the top of try 9.
- Top run 25 was routed on the views of partition run 11. Its ECO reads the signed-off partition's abstract and cuts the top's M6 supply stripes around the partition wires that the partition's ECO put under them (`flow/scripts/partition_power.tcl`). The partition's own flow does not yet keep M6 wires off the top's stripe tracks.
- The shift-mode hold of the AXI4-Lite inputs is not seen with `test_mode` held at 1, because OpenSTA passes no edge through a clock gate whose test enable is held. The ECO's shift pass times both values of `test_mode` instead.
- The trunk is built to 230 ps on the flow's estimate, and its routed arrival moves from run to run: 7 to 15 ps earlier in top run 25, 8 to 19 ps earlier in top run 26, 6 to 12 ps later in top run 27, where the fork net took 54 um more M5 at global routing. The ECO stage gives an early pin's buffer its LVT flavor (top run 25: 216.4 to 222.9 ps) and has no repair for late pins: a step that took the trunk's root delay out (56fcf12) moved top run 27's routed pins by only 1.7 to 5.5 ps and was taken out again (6e7c381). The trunk's route itself is not yet made the same in every run, and the global-route estimate read top run 27's pins about 50 ps late, so it cannot balance the trunk before detailed routing.
- Nets that the ECO changes in the database (the hold cell step's merged nets, a new net of the trunk step that was tried) carry no wire for the rest of the session, kept or new, even after `est::estimate_parasitic_net` (0.0 fF). On top run 27's routed database, with one hold cell (`hold13396`) taken out as the hold cell step does it, the sink's hold slack read -28.8 ps where it had read +5.3 ps with the cell in place, on a merged net without wire, which makes the sink's data early. The step's check of the sink after a removal is therefore pessimistic by that net's wire delay, which may be why it put 504 cells back and kept 7 out in top run 26's sixth iteration (not measured).
- Flat timing (`make check-flat-timing`) missed on release 1.0's layouts (setup -28.0 ps inside partition 3) and on top run 26 after its fourth ECO iteration (-7.2 ps inside partition 0), because of the partition's views (see the status above). It passes on top run 26 after its sixth iteration, by 4.6 ps of setup at SS and 8.3 ps of hold at FF. `write_timing_model` takes no derate, so the partition's views take their setup and hold values from its derated timing, while their delay arcs stay undrated and the top scales them by 0.83 for early paths. The top's own hand-off views keep the undrated setup and hold values of `write_timing_model`.
- Release 1.0's top is the end of a chain of ECO runs on top run 25 (tries 3, 4, 5, 8 and 9), not of one `make signoff`, and its margins are small (setup +3.6 ps at SS, hold +4.3 ps at FF on the old views). The ECO stage now chooses its useful skew from the slacks (`kwb_eco_useful_skew`); on the result of try 8 it picked the 8 failing read steering registers where try 9 had named 16, and met timing in one iteration (+4.2 ps setup, +10.0 ps hold at FF, try 10).
- One mutant bench of a CI trial on a loaded machine did not start (`prlimit: ... Text file busy`), a fault of the sign-off command's runner. CI now runs the function group on four cores a level.
- Top run 28's database is the end of `make signoff`'s four ECO iterations and two more run by hand in the clone after the session that started the run had ended, with the flavor mode (b74887e) and the clock mode (f6f7a62), which were written for them. The committed stage chooses the same modes in the same order, but no single `make signoff` from a clean checkout has run with them. Top run 26's database was likewise the end of three iterations in `make signoff` and three by hand.
- The hold cell step tries every candidate in the database and puts back the ones that fail. In the sixth iteration it removed 7 cells and put 504 back, and each of those lost the wires of its input net, which the iteration then routed again. The top's hold cells stand at 9.92% of its cell area, close to the limit.
- Top run 27's first ECO iteration, run again with 627744a, routed clean in one round but read setup -1250.6 ps at SS (238 endpoints), 350 slew pins and 9 capacitance pins, behind routed-slew repeaters whose nets came out at 87.9 and 135.9 fF (`runs/closure.rst`, One make signoff of the closure stage). Its nets were not measured; on top run 28 the same step's nets routed at up to ten times their bounding box (see the ECO item above).
- The ECO's leaf split takes any clock net with a register on it and a slow slew for a leaf. In top run 28 it split a branch net of the register tree that carried thirteen leaf buffers and one port register, and moved the register with six of the buffers onto a clone of the branch buffer: the register came at 365.8 ps, under the window's 380 ps, and failed sign-off's port skew. The clock mode now puts such registers behind late-clock buffers; the split step itself is unchanged.
- Top run 27's first ECO iteration changed 1,420 cells and routes the input nets of 9,030 flops anew (16,811 nets), about six times the sixth iteration of top run 26. Its incremental global routing, left without `-allow_congestion`, was still in its maze passes after 150 minutes over one overflowing gcell on M7; with the flag (627744a) the same step took 6 minutes.
- Detailed routing of the fifth and sixth iterations stopped both times on the scan enable pin of `u_steering.g_partition[2].u_queue.in_line[80]` (no access point), and the second round routed clean each time. The partition's ECO stage runs again in every `make signoff`, since it has no record of its inputs.
- The partition ignores a fetch return for five cycles after the fetch's pick, which counts one south port register on `drN` and one on `rrN` in the top. A change of those registers must change the count with them.
- The testbench bounds a drain beside a stream of reads to other addresses of its bank at 10 cycles after the credit (`test=reads`), a bound of its own, since the interface gives no credit-to-drain latency; 6 cycles were the most seen. The register clock is seen by the testbench only through `reg_phase`, and the AXI4-Lite phase check is not run on netlists from a random start.
- The partition's floorplan utilization missed its target in partition run 16: 58.2% against 56% +/- 1, after the repairs of the early fetch return and the read hold had added 139 um2 of cells inside an outline that the locked limits fix (die area at most 11,310 um2). The flow now lets synthesis take the two-input XOR2xp5, XNOR2xp5, NAND2xp* and NOR2xp* cells in the partition (`KWB_PART_DONT_USE` in `flow/flow.mk`), and partition run 18 reads 55.8% at the floorplan (4,879.1 um2 of cells), 0.2 points below the band's middle and 0.8 above its floor.
- The clock window misses on the layouts of the interface repairs (`make check-final` clock report, partition run 16 and top run 28): six of partition run 16's eight data macro clock pins arrived 245.0 to 251.1 ps after the partition pin, against 160 to 240 ps, and so at 481.4 to 488.4 ps at the top in partitions 0 and 1, whose pins came at 236.4 and 237.3 ps, against 380 to 480 ps; the skew over all core sinks is 102.1 ps against 100. Each macro's own leaf buffer then stood beside the leaf buffer of the nearest flop, 24 to 28 um from the pins of data macros 1 to 3. The flow now puts one buffer for each macro clock pin near the pin, centred over an M5 supply strap (`flow/scripts/clock_attach.tcl`), and partition run 18 reads its data macro pins at 218.1 to 234.8 ps at SS. The ECO's timing reading holds the partition pins to 221 to 239 ps; with partition run 18's latest sink at 237.3 ps, a pin after 242.7 ps would put it past 480 at the top. The top was not laid out on partition run 18, so the top's misses stand in `signoff/pending` (`clock_report.SS_u_part0_sinks`, `clock_report.SS_u_part1_sinks`, `clock_report.SS_design`).
- Partition run 18 meets hold at FF by 2.9 ps, on a path into the write data of data macro 3 (`u_ingress.return3_data[254]` to `u_data3.u_macro/wdata_in[62]`), whose hold time comes from the macro's typical view. Inside the top's flat timing a block's hold read 4 to 6 ps worse than alone in earlier runs, so flat timing on a top built on partition run 18 may miss hold there; it was not run.
- The clock tree step cuts a leaf whose sinks span more than 45 um (`KWB_CLOCK_LEAF_SPAN`), a bound on placement positions: the placement estimate read the 64 um leaf of partition run 17 at 16.9 ps, where sign-off read 62.0 ps routed, so the estimate cannot judge a leaf's slew. The bound came from that one leaf and the slews of partition run 18 (47.8 ps at TT at most), not from a sweep.
- A row of `signoff/pending` names a check and an item, not a figure: a listed miss that grows (a utilization of 59%, a macro pin at 260 ps) is still reported open. The row's text gives the figure of the run it names.

## Using it

The test command, which `.ci/run` calls:

    make ci

It runs the function group of `signoff` on both levels (design, bench, mutants), the partition through placement with the floorplan check, the top's synthesis, `signoff run --early` on both levels, the proof of the surviving partition mutant with its bad cases, and the project's own checks with their bad inputs. CI counts a check whose misses all stand in `signoff/pending` as open, prints its CHECK OPEN line, and passes. It took 12 minutes 57 seconds on 15 cores, on a clean clone of commit c7007c8 with an empty HOME (`ci: 19 passed, 0 open (signoff/pending), 0 failed`; the placed partition reads 55.8% at the floorplan).

Other targets: `make lint`, `make model` (Murphi models, needs the Debian package `rumur`), `make proof`, the flow by level and stage (`make part-synth`, `part-place`, `part-cts`, `part-route`, `part-finish`, `part-eco`, `part-abstract`, and the same for `top-`), `make handoff` (GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and SDC of both levels, as the integration notes list them), `make check-own`, `make check-final` and the single checks in `scripts/checks.mk`, `make insertion-delay RUN=...` (the insertion-delay report of a routed top and partition), `make picture ODB=... PNG=...`, `make picture-top ODB=... PNG=...` (cells, partitions and macros without the power mesh) and `make picture-clock ODB=... PNG=...` (the clock nets and buffers).

`make signoff` rebuilds both levels from a clean checkout to GDS (the partition and its views for SS, TT and FF, then the top), writes the top's bump sites, runs `signoff run` on the partition beside the top's flow and on the top beside the project's own checks on the final layouts (four-state reset, Vt mix, hold buffers, utilization, clock window, scan shift, flat timing), and names the steps that failed. It takes each level through its ECO stage after routing, which repairs the routed database, routes only the nets that it changes, and runs again on its own result while the level's timing reading (`flow/scripts/eco_timing.tcl`, one mode and corner a session) misses, up to two iterations on the partition and six on the top. At the top the stage also builds long buffer chains to the partitions and the ports again at a fixed pitch (`flow/scripts/eco_feeds.tcl`) and takes hold cells out while they exceed 9.8% of the cell area (`flow/scripts/eco_hold_cells.tcl`). Once two readings in a row miss setup alone, the next iteration runs in the flavor mode: setup repair by threshold voltage swaps alone, judged on the routed extraction and made on the routed database without taking up a wire (`flow/scripts/eco_flavor.tcl`, which fails on any other change, as `make -f flow/flow.mk check-eco-flavor-case` shows on the routed partition). A reading that misses only hold or the clock floor (a register clocked before 385 ps at SS) is followed by an iteration in the clock mode, which puts such registers behind late-clock buffers and repairs hold, and nothing else. The stage fails when timing still misses after the last, and the variants `eco` are signed off (`KWB_SIGNOFF_ECO=0` signs off the routed databases of the variant `base`). The timing reading fails its bad input (`make -f flow/flow.mk check-eco-timing-case`, on the routed partition). It takes hours and is not part of CI. The flow runs at a fixed 14 threads at each level (`KWB_PART_THREADS`, `KWB_TOP_THREADS` and `KWB_PART_ECO_THREADS` in `flow/flow.mk`; partition run 14 ran the partition's ECO at 6), since placement, repair and routing come out differently at another count. On a clean clone of commit f667451 with an empty HOME, `make signoff` (then with 14 threads given on the command line) ran whole in 5 hours 3 minutes on 15 cores and named the steps that missed, as listed for partition run 9 and top run 15. The run of this build, on a clone brought to f9d3b7c, is recorded in `runs/closure.rst` (One make signoff on a clean clone).

Misses that are not met yet stand in `signoff/pending`, a row each, and nothing is signed off while one stands. Rows of the project's own checks take the key CHECK.ITEM, without a colon, where CHECK is the name in the check's verdict line and ITEM the missed target with blanks as underscores (`signoff` reads a key with a colon, NAME:CHECK or NAME:CHECK:ITEM, as one of its own rows); the utilization and clock checks run under `scripts/checks/listed.sh`, which sets their misses against these rows. A check whose every miss has a row, and which has no other row, prints CHECK OPEN and counts as open for CI, `make check-final` and `make signoff`, which carry on; a row under a check that passes, a miss without a row, a row of the check under a key with a colon, or a failure that is no judged miss (a crash, a missing input) fails, as `make check-listed-case` shows on the placed partition. The other own checks have no rows and fail on any miss.

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Yosys with `read_slang`, SymbiYosys with z3, Verilator, Icarus Verilog, KLayout with its Python module, and rumur for the models. `scripts/install.sh` stops the build when one is missing.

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
