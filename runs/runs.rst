Runs
====

Each row is one run of the flow. Up to top run 5, slack is setup at SS in the ``func`` mode with placement parasitics and ideal clocks, read by ``flow/scripts/report_timing.tcl``. From partition run 5 on, the figures come from the stage named, and partition run 7 from sign-off. The record of these runs, with their paths and causes, is the placement record (``runs/placement.rst``). Pictures: ``runs/kwb_part_place.png`` (partition run 4) and ``runs/kwb_top_place.png`` (top run 5).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold
     - GR overflow
     - DRC
     - Cell area
   * - part 1
     - partition
     - first
     - detailed placement
     - -37 ps
     - -123 ns (flow SDC)
     - not run
     - not run
     - not run
     - 4,967 um2 at synthesis
   * - part 2
     - partition
     - second
     - detailed placement
     - -40 ps
     - -5.3 ns
     - not run
     - 0
     - not run
     - 4,385 um2 at synthesis
   * - part 3
     - partition
     - second
     - global route
     - -30 ps
     - -0.27 ns
     - not run
     - 0
     - not run
     - 4,894 um2 with scan
   * - part 4
     - partition
     - second
     - detailed placement
     - -4.8 ps
     - -0.04 ns
     - not run
     - 0 (run 3)
     - not run
     - 57.2% utilization placed
   * - top 1
     - top
     - first
     - detailed placement
     - -422 ps
     - -748 ns
     - not run
     - not run
     - not run
     - 33,790 cells
   * - top 2
     - top
     - second
     - detailed placement
     - -235 ps
     - -63 ns
     - not run
     - not run
     - not run
     - 33,920 cells
   * - top 3
     - top
     - third
     - global route
     - -197 ps
     - -5.4 ns
     - not run
     - 65,687
     - not run
     - 31,436 cells
   * - top 4
     - top
     - fourth (a732afd)
     - global route
     - -30 ps
     - -0.03 ns
     - not run
     - 16,504
     - not run
     - 33,175 cells
   * - top 5
     - top
     - fourth (a732afd)
     - detailed placement
     - +12.6 ps
     - 0
     - not run
     - not run
     - not run
     - 33,189 cells, 71% utilization placed
   * - part 5
     - partition
     - second
     - detailed route, stopped (``DRT-0255``, macro pins off the M4 tracks)
     - met after the tree (placement parasitics)
     - 0
     - 2,795 hold cells
     - 0
     - not reached
     - 57.2% utilization placed
   * - part 6
     - partition
     - 998e30b
     - detailed route, stopped (``DRT-0255`` again with a 5 um pin-side halo)
     - +0.5 ps at global route
     - 0
     - met at global route
     - 0
     - not reached
     - as run 7
   * - part 7
     - partition
     - 998e30b
     - GDS, views, whole sign-off run (``runs/signoff.rst``)
     - -19.3 ps (sign-off, SS)
     - -0.61 ns, 62 endpoints
     - -8.9 ps at FF, 4 endpoints
     - 0
     - 0 router violations, DRC and LVS pass
     - 5,505 um2, 33,448 cells, 62.0% with macros
   * - top 6
     - top
     - working tree before 998e30b
     - clock tree and a trial global route (views of part 5 after its tree)
     - not read
     - not read
     - not read
     - 692 gcells after 25 congestion passes, M6 over the partitions open
     - not run
     - about 48,000 cells after the tree
   * - top 7
     - top
     - 998e30b and the views of part 7
     - global route, stopped by hand after 1 h 50 min of congestion passes (the router kept taking non-default rules off clock nets and starting the passes again)
     - not read
     - not read
     - not read
     - not reported
     - not run
     - not read
   * - part 7 ECO
     - partition
     - 998e30b
     - ECO detailed route, stopped four times (``DRT-1231`` at one flop's D pin, ``runs/part_eco.rst``)
     - +6.2 ps in the ECO session (flow extraction)
     - not read
     - met in the ECO session
     - not run
     - not reached
     - 125 cells changed
   * - top 8
     - top
     - 8589959, arrays mapped word by word (207cc7b)
     - routed (three detailed passes), GDS, sign-off (``runs/top_route.rst``)
     - -108.7 ps at global route (no repair there)
     - -20.9 ns, 980 endpoints
     - -33.9 ps at global route
     - 166 gcells after ten passes
     - 179 router violations
     - 6,273 um2 of top cells placed, 62.2% with partitions and macros, 400 x 220 um
   * - top 9
     - top
     - 8589959 and the views of part 7
     - global route, with the grid of the IR drop record and clock nets on M4 to M7 (``runs/top_route.rst``)
     - -168.4 ps at global route
     - -16.8 ns
     - -66.0 ps at global route
     - 246 gcells after ten passes
     - not run
     - not read
   * - part 8
     - partition
     - 9cd2a53 (partition RTL as at 8589959), clean checkout
     - routed, GDS, views, sign-off (``runs/signoff.rst``)
     - -3.4 ps at one endpoint (sign-off, SS)
     - -0.003 ns
     - +14.7 ps (sign-off, FF)
     - 0
     - 0 router violations, DRC and LVS pass
     - 5,950 um2 of cells, 66.1% routed
   * - top 10
     - top
     - 9cd2a53 and the views of part 8, clean checkout
     - routed (ten detailed passes allowed, 0 violations), GDS, sign-off before the ECO stage (``runs/signoff.rst``)
     - -295.6 ps (sign-off, SS)
     - 424 endpoints
     - -136.0 ps (sign-off, FF)
     - 103 gcells after ten passes
     - 0 router violations, LVS passes
     - 62.2% planned, grid of ``runs/top_ir.rst``
   * - top 11
     - top
     - 9cd2a53 and the views of part 8
     - global route from the placement of top 10, with the tree's floor at 400 ps and a second floor on global-route parasitics (``runs/clock_tree.rst``)
     - -152.7 ps at global route (no repair there)
     - -8.9 ns
     - -98.9 ps at global route
     - 132 gcells after ten passes, before the floor
     - not run
     - not read
   * - top 12
     - top
     - 9cd2a53 and the views of part 8
     - global route from the placement of top 10: clock buffers moved off the partition row, tree floor 400 ps, floor on global routes
     - -210.1 ps at global route
     - -9.4 ns
     - -85.0 ps at global route
     - 137 gcells after ten passes, before the floor
     - not run
     - not read
   * - top 13
     - top
     - 9cd2a53 and the views of part 8
     - global route from the clocked database of top 12, with delay buffers taken out of late branches before the floor on global routes
     - -193.4 ps at global route
     - -8.1 ns
     - -102.3 ps at global route
     - 137 gcells after ten passes, before the floor
     - not run
     - not read
   * - part 8 ECO
     - partition
     - 9cd2a53 (partition RTL as at 8589959)
     - ECO stage on partition run 8, every signal net routed again (0 violations after seven passes), GDS, sign-off of the variant (``runs/part_eco.rst``)
     - +6.7 ps (sign-off, SS)
     - 0
     - +12.1 ps (sign-off, FF)
     - not rerun (the global routes of partition run 8, with the ECO's nets routed incrementally)
     - 0 router violations, DRC and LVS pass; 75 pins over the slew limit
     - 11 cells changed (4 resized, 7 hold cells)
   * - top 14
     - top
     - 9cd2a53 and the views of part 8, flow as at 1574f74
     - from the placement of top 10: clock steps of top 13, routed (eight detailed passes, 0 violations), GDS, whole sign-off (25 checks pass; open: slack, clocks, electrical, levels, record) (``runs/top_route.rst``)
     - -200.3 ps (sign-off, SS)
     - 149 endpoints, -7.1 ns
     - -87.7 ps (sign-off, FF)
     - 137 gcells after ten passes, before the clock balance
     - 0 router violations, DRC and LVS pass
     - hold cells 11.72% of the top's 7,207 um2
   * - part 9
     - partition
     - 9cd2a53, clean checkout of f667451 (``make signoff``, 14 threads)
     - routed, GDS, views, sign-off: SIGNOFF PASS with ``--record`` (``runs/signoff.rst``)
     - +2.1 ps (sign-off, SS)
     - 0
     - +12.8 ps (sign-off, FF)
     - 0
     - 0 router violations, DRC and LVS pass
     - 5,951 um2 of cells
   * - top 15
     - top
     - 9cd2a53 and the views of part 9, clean checkout of f667451 (``make signoff``, 14 threads)
     - synthesis to GDS with the clock steps of top 14, sign-off (24 checks pass; open: slack, clocks, electrical, levels, record) and own checks (``runs/top_route.rst``)
     - -187.0 ps (sign-off, SS)
     - 178 endpoints, -7.4 ns
     - -42.2 ps (sign-off, FF)
     - 101 gcells after ten passes, before the clock balance
     - 0 router violations, DRC and LVS pass
     - hold cells 11.90% of the top's 7,243 um2
   * - part 10
     - partition
     - 9cd2a53, flow of b877024 with a hold margin of 8 ps
     - routed, GDS; its sign-off did not finish (the machine was shut down and the build was lost)
     - not read
     - not read
     - not read
     - 0
     - not read
     - hold cells 5.11% of 5,546.5 um2 (2,260 hold endpoints at the clock tree step against 7,039 in part 9)
   * - top 16
     - top
     - 1f8c91c (read queues of eight entries) and the views of part 9
     - synthesis to global routing with the trunk over the partitions; stopped in the repair at global routing when the build was lost
     - not read
     - not read
     - -142.9 ps on global routes before repair
     - 1,144 gcells after ten passes (M4 447, M6 327, M7 254, M2 93), most of them around the read command ports in the middle of the north band
     - not run
     - not read
   * - part 11
     - partition
     - 1f8c91c, flow of 5b3e32f (scan chains by clock net, hold margin 12 ps), 14 threads
     - synthesis to GDS in 41.7 minutes, views, sign-off: SIGNOFF FAIL on slack, IR drop and the record (``runs/closure.rst``)
     - +2.8 ps (sign-off, SS)
     - 0
     - -8.8 ps (sign-off, FF), one endpoint
     - 0
     - 0 router violations, DRC and LVS pass; static drop 0.86% VDD against 0.8%
     - hold cells 4.31% of 5,499.7 um2
   * - part 12
     - partition
     - as part 11, macro clock buffers two rows from their leaf buffers
     - from the placement of part 11: clock tree to GDS, sign-off: SIGNOFF FAIL on slack and IR drop (the legalizer brought the buffers back to one rail)
     - -1.2 ps (sign-off, SS), one endpoint
     - -1.2 ps
     - -7.4 ps (sign-off, FF), one endpoint
     - 0
     - 0 router violations, DRC and LVS pass; static drop 0.86% VDD
     - hold cells 4.30% of 5,498.6 um2
   * - part 13
     - partition
     - as part 11, macro clock buffers four rows from their leaf buffers (8469528)
     - from the placement of part 11: clock tree to GDS, sign-off: only slack fails (``runs/closure.rst``)
     - -5.1 ps (sign-off, SS), one endpoint
     - -5.1 ps
     - -1.8 ps (sign-off, FF), one endpoint
     - 0
     - 0 router violations, DRC and LVS pass; static drop 0.59% VDD, 0.61% VSS
     - see the closure record
   * - part 13 ECO
     - partition
     - as part 13, ECO stage of 7eaf566 (nets of flops within 5 um of a changed cell routed anew)
     - ECO on the routed database of part 13, one routing round of 42 minutes on 6 threads, sign-off: SIGNOFF PASS, recorded
     - +5.2 ps (sign-off, SS)
     - 0
     - +8.5 ps (sign-off, FF)
     - 0
     - 0 router violations, DRC and LVS pass; static drop 0.58%
     - 5,516.8 um2 (186 cells changed, 185 of them hold cells)
   * - top 17
     - top
     - 1f8c91c and the views of part 11, flow of 5b3e32f with the trunk over the partitions and slew and hold repaired on global routes
     - synthesis to global routing; stopped in the hold repair on global routes (9,916 endpoints under its margin)
     - +5.8 ps after the clock tree step (placement estimate)
     - not read
     - -182.4 ps on global routes before repair
     - 1,826 after ten passes (M6 705, M4 690, M7 282), at the height of the macro row
     - not run
     - not read
   * - top 18
     - top
     - as top 17, placement density 0.45
     - floorplan to global routing; stopped in the hold repair on global routes (11,517 endpoints)
     - +0.2 ps after the clock tree step
     - not read
     - -135.6 ps on global routes before repair
     - 505 after ten passes
     - not run
     - not read
   * - top 19
     - top
     - as top 17, landing macros in two groups
     - floorplan to global routing; stopped in the hold repair on global routes (10,314 endpoints)
     - +2.0 ps after the clock tree step
     - not read
     - -143.2 ps on global routes before repair
     - 13 after ten passes
     - not run
     - not read
   * - top 20
     - top
     - as top 19, placement density 0.45
     - floorplan to global routing; stopped in the hold repair on global routes
     - +4.5 ps after the clock tree step
     - not read
     - -146.9 ps on global routes before repair
     - 0
     - not run
     - not read
   * - top 21
     - top
     - as top 20, clock gates over 40 sinks cloned by location
     - floorplan to global routing; stopped in the hold repair on global routes; clones taken out of the flow
     - not read
     - not read
     - -169.3 ps on global routes before repair
     - 0
     - not run
     - not read
   * - top 22
     - top
     - as top 19 from its placement, hold repaired at the clock tree step
     - clock tree step and global routing with slew repair
     - -114.2 ps on global routes (-96.5 ps on a second global routing)
     - -3.0 ns
     - -18.7 ps on global routes
     - 0
     - not run
     - 5,241 hold cells at the clock tree step
   * - top 23
     - top
     - as top 22 (8469528), setup also repaired on global routes
     - global routing from the clock tree of top 22, then detailed routing
     - -20.4 ps on global routes, one endpoint (-114.2 ps before the repair, top 22)
     - -20.4 ps
     - -21.5 ps on global routes
     - 0
     - see the closure record
     - 239 cells resized by the setup repair, 206 of them to a faster Vt
   * - top 24
     - top
     - as top 23 from its placement, trunk built on the mean of late and early arrival
     - clock tree step and global routing
     - -10.8 ps on global routes, one endpoint
     - -10.8 ps
     - -15.9 ps on global routes
     - 0
     - not run
     - partition pins 263.7 to 264.7 ps at SS on global routes (own clock report)
   * - top 25
     - top
     - as top 24, trunk built to 230 ps without the derate (39172d5), views of part 11
     - clock tree step to GDS (detailed routing 43 minutes on 14 threads), sign-off's timing groups, then the ECO stage nine times, each on an earlier try's result (``runs/closure.rst``)
     - -50.8 ps (sign-off, SS) routed; -28.2 ps after the fourth ECO, -25.3 ps after the eighth, +3.6 ps after the ninth (flow extraction, equal to sign-off's)
     - -0.36 ns routed; -0.16 ns after the fourth ECO; 0 after the ninth
     - -31.8 ps (sign-off, FF) routed; +4.8 ps after the fourth ECO, +2.9 ps after the eighth (sign-off), +7.1 ps at FF after the ninth (flow extraction)
     - 13 after ten passes
     - 0 router violations; after the fourth ECO routing, DRC, LVS and IR drop pass, SIGNOFF OPEN (26 passed); after the ninth, SIGNOFF PASS (29 passed, recorded)
     - hold cells 9.21% of 7,692.3 um2 after the ninth ECO; partition pins 222.9 to 224.4 ps at SS
   * - top 25 try 10
     - top
     - as top 25, ECO stage of f80627c (useful skew from slacks, timing reading, iterations)
     - one ECO iteration on the result of try 8 (``t25h``) in a work folder of its own, 39 minutes on 14 threads, timing reading
     - +4.2 ps (flow extraction, SS)
     - 0
     - +10.0 ps (flow extraction, FF, both modes)
     - not run
     - 0 router violations (1,244 nets routed in one round)
     - 22 cells changed: 6 late-clock buffers, 3 wire repeaters, one slew buffer, 12 hold cells
   * - part 14
     - partition
     - 1f8c91c, clean clone (``make signoff``), ECO stage of bce30c6
     - synthesis to GDS, one ECO iteration (91 minutes on 6 threads, two routing rounds), views, sign-off: SIGNOFF PASS (28 passed)
     - -5.1 ps before the ECO (flow extraction), +5.476 ps after it (sign-off, SS)
     - 0
     - -1.8 ps before the ECO, +8.027 ps after it (sign-off, FF)
     - 0
     - 0 router violations, DRC and LVS pass
     - 5,506.4 um2 (46 cells changed by the ECO)
   * - top 26
     - top
     - 1f8c91c, clean clone (``make signoff``), flow of f9d3b7c, views of part 14; iterations 4 to 6 run by hand in the clone (stages of 8fba1b2, 0900a22 and 727f945), views with derated checks from the fifth
     - floorplan to GDS, then the ECO stage (first iteration stopped on GRT-0703; run again with the stage of c0e7e74, then 1285936), three more iterations by hand
     - -47.8 ps routed (flow extraction, SS); -96.4, -31.3 and -25.2 ps after iterations 1 to 3 (scan inputs of partition 3), +2.6 ps after the fourth (feeds rebuilt; sign-off +2.598 ps), -10.2 ps on the derated views, -13.6 ps after the fifth (``u_part3/rq_valid``), +4.6 ps after the sixth (sign-off +4.636 ps, flat timing +4.6 ps)
     - see the closure record
     - -26.5 ps routed; -6.0 ps at SS and -3.4 ps at FF after the first iteration; +18.3 ps at SS and +9.2 ps at FF after the second; +4.5 ps after the fourth (sign-off); +18.3 and +9.2 ps after the fifth; +18.3 and +8.3 ps after the sixth (sign-off +8.331 ps at FF)
     - 7 after ten passes
     - 0 router violations after every iteration; after the fourth, routing, DRC, LVS and IR drop pass in sign-off; after the sixth, SIGNOFF PASS (28 passed, recorded) and every own check passes
     - partition pins 212.6 to 221.8 ps routed, 225.7 to 230.7 ps from the second iteration; hold cells 9.9955% after the fourth, 9.92% of 7,850.4 um2 after the sixth
   * - part 15
     - partition
     - 1f8c91c, clean clone of 5b42d61 (``make signoff``)
     - synthesis to GDS, one ECO iteration (38 minutes on 14 threads, two routing rounds), views, sign-off: SIGNOFF PASS (28 passed); again with ``--record``
     - +5.476 ps after the ECO (sign-off, SS), as part 14
     - 0
     - +8.027 ps after the ECO (sign-off, FF)
     - 0
     - 0 router violations, DRC and LVS pass
     - 5,506.4 um2
   * - top 27
     - top
     - 1f8c91c, clean clone of 5b42d61 (``make signoff``), views of part 15; ECO stage of 3bc9ce7, then of 627744a with a trunk step since taken out, run by hand in the clone
     - floorplan to GDS (79 minutes), then the ECO stage: the first iteration stopped on RSZ-3009; run again with 3bc9ce7 it hung in incremental global routing (stopped after 150 minutes); run again with 627744a it routed clean in one round (21,127 nets, 30 minutes) and read setup -1250.6 ps, hold -3.7 ps, 350 slew pins, partition pins 235.1 to 239.6 ps; stopped there
     - -60.4 ps routed (flow extraction, SS, 57 endpoints)
     - see the closure record
     - -27.7 ps routed (flow extraction)
     - 11 after the extra iterations (M4 7, M6 2, M7 2)
     - 0 router violations routed
     - partition pins 237.2 to 242.6 ps routed at SS without derate (fork net detour at global routing); 1,420 cells changed in the first ECO iteration
   * - part 16
     - partition
     - 2992f1e (repairs of the early fetch return, the read hold and the register block's release), clean clone (``make signoff``); signed off again from e4517df's tree with ``--record``
     - synthesis to GDS, one ECO iteration (40 minutes on 14 threads, one routing round of 37 minutes, 4,166 nets), views, sign-off: SIGNOFF FAIL on the record alone (cell area, cells and wire length moved with the RTL); again with ``--record``: SIGNOFF PASS (28 passed)
     - +0.3 ps before the ECO (flow extraction), +6.065 ps after it (sign-off, SS)
     - 0
     - -11.0 ps before the ECO (20 endpoints), +7.567 ps after it (sign-off, FF)
     - 0
     - 0 router violations, DRC and LVS pass
     - 5,671.6 um2; 30,558 cells at synthesis; floorplan utilization 58.2% (listed miss); power 48.1 mW, IR drop 0.61%
   * - top 28
     - top
     - 2992f1e, clean clone (``make signoff``), views of part 16; ECO iterations 1 to 4 by the stage of 2992f1e in ``make signoff``, iteration 5 in the flavor mode of b74887e and 6 in the clock mode of f6f7a62, run by hand in the clone after the session that started the run had ended
     - floorplan to GDS (about 150 minutes beside the partition's sign-off; detailed routing 76 minutes), then the ECO stage: iteration 1 changed 1,772 cells and routed 20,484 nets anew (-330.2 ps, 186 slew pins), 2 to 4 took setup to -263.7, -61.3 and -56.9 ps; a trial of sizing, flavor and pin swaps read -14.3 ps; iteration 5 swapped 14 cells to SLVT on the routed database without taking up a wire and met setup (sign-off then failed on port skew at one register); iteration 6 put that register behind two late-clock buffers and repaired hold; sign-off in the clone after the partition's own run: SIGNOFF PASS (28 passed)
     - -44.7 ps routed (flow extraction, SS); +5.5 ps after the sixth ECO iteration (timing reading)
     - 0 after the sixth ECO iteration
     - -39.2 ps routed (flow extraction); +8.1 ps at FF after the sixth ECO iteration (timing reading)
     - 0
     - 9 router violations left after detailed routing (M2 short, M3 and M4 spacing, M4 end-of-line), 0 after the first ECO iteration's routing
     - partition pins 224.2, 226.2, 236.4 and 237.3 ps routed at SS without derate after the ECO, inside 221 to 239 ps; 57 routed-slew repeaters in the first ECO iteration; check-final fails on the clock window (data macro pins of partitions 0 and 1 at up to 488.4 ps) and the partition's utilization
   * - part 17
     - partition
     - 2992f1e with the flow of db93e36 (two-input xp cells free, each macro clock pin with a buffer of its own at the pin); ``make signoff`` on a clean checkout
     - synthesis to GDS, ECO stage, views, sign-off: SIGNOFF FAIL on four items that no row of ``signoff/pending`` covers: static drop 0.94% (5.91 mV, at most 0.8%) at the meta macro's wclk pin buffer, clock pin slew 62.0 ps at TT (at most 60) on 8 of 7,059 pins, at ``u_drain.dr_data[249]``, and the record (cell area 5,444, 31,640 cells at synthesis, wire 284,570 um against the figures of part 16)
     - see sign-off
     - 0
     - see sign-off
     - 0 (global routing of the same database in an earlier build)
     - 0 router violations after detailed routing (12,808 after the first pass) in an earlier build
     - utilization 55.8% at the floorplan; the routed clock report of an earlier build read sinks at 183.9 to 238.5 ps after the pin at SS (data macros 218.1 to 235.7 ps), and its first ECO iteration read a clock pin slew of 65.3 ps at SS at ``u_drain.dr_data[249]``
   * - part 18
     - partition
     - 2992f1e with the flow of 1a88a7a (macro pin buffers centred over an M5 strap, leaves cut at a span of 45 um); from the placement of part 17, which the flow reproduced (55.8% at the floorplan)
     - clock tree to GDS (detailed routing 24 minutes, 12,702 violations after the first pass, 0 after the last), two ECO iterations (repair mode 25 minutes, clock mode 39 minutes), views, sign-off with ``--record``: SIGNOFF PASS (28 passed)
     - +20.3 ps at global routing (flow estimate, 20 ps margin), -4.9 ps routed (flow extraction), +6.3 ps after the ECO (timing reading), +6.293 ps at sign-off (SS)
     - 0
     - +12.0 ps at global routing, -9.9 ps routed, -3.0 ps at FF after the first ECO iteration (3 endpoints), +2.9 ps after the second; +2.913 ps at sign-off (FF, into ``u_data3.u_macro/wdata_in[62]``)
     - 0
     - 0 router violations, DRC and LVS pass
     - 5,444.2 um2; 31,640 cells at synthesis; utilization 55.8% at the floorplan, 61.4% routed; power 47.7 mW; static drop 0.61% (3.82 mV at data macro 1); clock pin slew at most 47.8 ps at TT; sinks 182.6 to 237.3 ps after the pin at SS, skew 54.7 ps; hold cells 4.26% of the cell area; SLVT 13.4% of cells
