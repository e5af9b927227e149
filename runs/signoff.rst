Routing and first sign-off of the partition
===========================================

Partition run 7 is the RTL of commit 998e30b (the verdict latency and register block fixes), synthesized again and taken through floorplan, placement, clock tree, routing, fill and GDS by ``make part-all``, then through ``make part-abstract`` and a whole ``signoff run signoff/kwb_part.toml``.

Routing
-------

The first two routings of the partition (runs 5 and 6) stopped in detailed routing:

::

   [WARNING DRT-0419] No routing tracks pass through the center of Term u_meta.u_macro/wmask_in[9]
   [ERROR DRT-0255] Maze Route cannot find path of net meta_write_data\[15\] in worker of routeBox ( 7980 87780 ) ( 11970 91770 ).

The macro pins are 24 nm squares on M4, spaced at the track pitch from the macro's origin, and the macros stood on the row grid alone, off the M4 tracks. Widening the rows' cut on the pin side from 2 to 5 um (run 6) did not help. Run 7 puts every macro origin on a multiple of 0.432 um in x and 2.16 um in y, where sites, rows and the M3, M4 and M5 tracks meet, and detailed routing ended with no violation.

.. list-table::
   :header-rows: 1

   * - Stage of run 7
     - Figure
   * - global route, M2 to M6
     - 0 overflow; M3 60%, M2 46%, M5 29%, M6 2% of capacity
   * - setup and hold after global-route repair
     - +0.3 ps, hold met at the 10 ps margin
   * - detailed route
     - 11,453 violations after the first pass, 0 after the twelfth, 1 h 44 min on 8 threads
   * - cells, cell area
     - 33,448 placed, 5,505 um2, utilization 62.0% with macros
   * - hold cells
     - 3,014 (2,820 ``HB4xp67``), 5.5% of cell area

Sign-off run
------------

``SIGNOFF FAIL kwb_part``: 22 checks pass (lock, design, bench, coverage, mutants, size, structure, crossings, equiv, placement, grid, macros, routing, parasitics, corners, power, exceptions, clocks, constrained, lvs, drc, goals), and these fail:

::

   FAIL  slack  setup/func/SS: -0.019289 ns, u_bank_queues.return1_slot[4]$_DFF_P_/QN to u_address_table.mask[0][23]$_DFF_P_/D; 62 of 14709 endpoints miss
                hold/func/FF: -0.006184 ns, u_ingress.return3_data[254]$_DFF_P_/QN to u_data3.u_macro/wdata_in[62]; 2 of 14709 endpoints miss
                hold/shift/FF: -0.008933 ns, same path; 2 of 21695 endpoints miss
   FAIL  electrical  port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], scan_in[3]
   FAIL  ir     drop/VDD: 0.92603 % (at most 0.8), 5.83 mV at u_data1.u_macro (5.476, 70.08)
   FAIL  sdc    driver/func: clk: driven by BUFx16f_ASAP7_75t_SL, and the specification has BUFx2_ASAP7_75t_L
   FAIL  gatesim  %Error: kwb_steering_queue.sv:87: Assertion failed in kwb_tb.dut.u_steering.g_partition[1].u_queue
   FAIL  rtl    outputs: 5 of 332 outputs differ from the RTL: reads_pending[0] ...
                note: 2235 registers of the RTL have no partner

Causes and what followed:

- Setup: the retire compare of a read return into the write-after-read masks, the worst path since placement, lost 20 ps to the routed wires. Hold: two write data pins of a macro, 6 and 9 ps short. The ECO stage (``flow/scripts/eco.tcl``) repairs both on the routed database with the flow's extraction at both corners, where the session read the same slacks as sign-off (-19.3 and -6.2 ps). It resized 16 cells, cloned one and added 8 hold cells, and the session read +6.2 ps setup and +5.0 ps hold before routing. Its detailed routing stopped twice on the same pin:

  ::

     [ERROR DRT-1231] Pin u_bank_queues.g_fetch\[9\].be\[22\]$_DFF_P_/D does not have access point

  The second try also routed anew the wires of every cell within 2 um of a moved cell (912 nets) and reached 600 violations in its second pass before it stopped. The cause at that flop was not found in this session, so the ECO has no routed result yet.

- Port buffers: the scan stitch joins each scan input straight to its first flop. The ECO stage puts a ``BUFx2`` after each scan input.
- Driver: the partition SDC drove the clock pin with ``BUFx16f``, as the top's trunk does. Sign-off takes no port driver above drive 8, so the SDC of both modes and the budgets now give the clock pin a ``BUFx8``.
- Gate simulation: the immediate assertions of the top's RTL were checked from a random start before reset had acted. They now start once reset has been seen (a simulation-only flag that synthesis removes). The bench passes on RTL with the change, and ``signoff run signoff/kwb_part.toml --only gatesim`` on the layout of run 7 then passed all 22 runs (synthesized and final netlists, three random starts and all ones).
- RTL comparison: 2,235 registers of the RTL (packed arrays such as ``u_bank_queues.count``) find no partner by name in the netlist, so their start states are not matched in the random runs. The comparison of the synthesized and final netlists passes. Not resolved.
- IR drop: the drop peaks at the west column's middle macro, which the M6 pins feed only through M5 straps at 2.16 um over the macro. A denser grid over the macro column needs a new floorplan of the partition and was not made.

Not run or not checked: the ECO stage's sign-off run, the partition's views after it, the FF corner of the clock report with the top, and the top's sign-off.

Top run 8
---------

The top of top run 8 (400 x 220 um, RTL frozen at 8589959, arrays mapped word by word since 207cc7b) was routed in three detailed passes and taken through fill, extraction and GDS with the partition's layout (``runs/top_route.rst``). The whole ``signoff run signoff/kwb_top.toml`` on it took about 50 minutes on 12 cores, most of it in drc (46 minutes)::

    SIGNOFF FAIL kwb_top (not signed off): 21 passed; failed: structure, routing, ir, drc, lvs, slack, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - rtl, equiv, gatesim, bench, coverage, mutants, crossings
     - pass (rtl 6 of 6 items, the first pass of that check on either level)
   * - slack
     - setup -129.2 ps at SS (76 endpoints), hold -43.1 ps at SS and -38.9 ps at FF (1,997 endpoints at FF)
   * - electrical
     - 460 pins over the slew limit at SS, worst 562 ps; one scan input without a buffer
   * - routing, lvs, drc
     - 179 router violations, 19 shorts, 20 M4 markers
   * - ir
     - 10.46% VDD, 10.29% VSS at the lane 1 landing macros
   * - structure
     - 10 constant outputs and 31 unread inputs without an [[allow]] entry
   * - power
     - 286.5 mW at SS (estimate: typical-only macro views)

Causes and what follows:

- Timing and slew were not repaired after the tree: repair at global routing did not converge in the time left (``runs/top_route.rst``). A timing ECO on the routed top is next, with the hold cell share of 13.8% in mind.
- The router violations remain because detailed routing stopped after three passes (24,878, 4,515, 3,619 and 179 violations after each).
- The drop at the landing macros has not been analysed yet.
- The rtl check now pairs every register. On the partition it failed because its final netlist predates the word-by-word mapping of arrays.

The own checks on the final layouts (``make check-final``, top run 8 with partition run 7) gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, extracted, both modes
     - setup -129.2 ps (SS func), hold -43.1 ps (SS func), -38.9 ps (FF func), -27.0 ps (FF shift); fails also on 1,197 drivers without parasitics
   * - clock window (routed, SS)
     - partition pins 251.3 to 254.5 ps, sinks 369.7 to 497.8 ps, skew 128.1 ps
   * - hold cells
     - 13.8% of the top's cell area, 7.6% of the design's
   * - Vt mix, utilization
     - pass (SLVT 4.6% of the top's cells)
   * - scan shift
     - pass: the partition's 4 chains alone, and all 20 chains of the design (top chains of 2,345 to 2,346 flops) with a flush and a pattern, 4,724 shift edges, about 70 minutes in Icarus
   * - four-state reset
     - 37 control outputs unknown for up to 694 cycles

Not run on the top: an ECO, a second sign-off run after fixes, and the four-state check's cause.

Partition run 8
---------------

Partition run 8 is the first level built by ``make signoff`` from a clean clone of the repository (commit df3e576 for the sign-off steps, with the partition's flow as at 460f458: M5 straps every 1.08 um over the macros, 20 ps setup and hold margins in repair, a buffer at each scan input from the stitch). Synthesis to GDS took 90 minutes on 10 threads, an hour of it in detailed routing, which ended with no violation. The whole ``signoff run signoff/kwb_part.toml`` then took about 15 minutes beside the top's flow::

    FAIL  slack        35 of 38 items passed, 118 s
    setup/func/SS | -0.003391 ns (at least 0), u_bank_queues.return1_slot[5]$_DFF_P_/QN to u_bank_queues.second_mask[3][6]$_DFF_P_/D; 1 of 14709 endpoints miss

.. list-table::
   :header-rows: 1

   * - Item
     - Partition run 7
     - Partition run 8
   * - setup, SS
     - -19.3 ps, 62 endpoints
     - -3.4 ps, 1 endpoint
   * - hold, FF
     - -6.2 ps
     - +14.7 ps
   * - IR drop VDD, VSS
     - 0.93%, 0.95%
     - 0.61%, 0.68%
   * - rtl
     - 2,235 registers without a partner
     - pass
   * - port buffers
     - three scan inputs without a buffer
     - pass
   * - clock latency, skew at SS
     - not read here
     - 199.5 ps mean, 61.5 ps
   * - power at SS
     - 47.7 mW
     - 47.8 mW

Every other check passes, and the failures of ir, rtl and electrical in the report are the pending rows that no longer match a miss, which are now removed. The one setup miss goes to the ECO stage.

Partition run 9
---------------

Partition run 9 is the partition of ``make signoff`` run whole from a clean clone of commit f667451 (the RTL of 9cd2a53, the partition's flow unchanged since partition run 8) with ``KWB_CORES=14`` and an empty HOME. Synthesis to GDS took 70 minutes, 46 of them in detailed routing, whose passes left 12,457, 1,675, 1,240, 32, 4, 4 and 0 violations. Its views followed in one minute and its sign-off in 16 minutes beside the top's flow. That sign-off failed only because the pending row for setup no longer matched a miss::

    FAIL  slack        36 of 37 items passed, 152 s
            fail pending/setup/func/SS: nothing fails under the pending row kwb_part:slack:setup/func/SS: remove the row
    SIGNOFF FAIL kwb_part (not signed off): 26 passed; failed: slack; open: record

With that row and the record's row removed, ``signoff run signoff/kwb_part.toml --record`` on the same layout (copied into the main checkout's build) wrote ``runs/signoff.csv`` and passed::

    PASS  slack        36 of 36 items passed, 146 s
    SIGNOFF PASS kwb_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Partition run 8
     - Partition run 9
   * - setup, SS
     - -3.4 ps, 1 endpoint
     - +2.1 ps (``pick_allowed`` to ``second[6][2]``)
   * - hold, FF
     - +14.7 ps
     - +12.8 ps (``return3_data[123]`` to the data macro's write data)
   * - worst slew, SS
     - under 320 ps
     - 316.5 ps
   * - clock port skew, SS
     - not read here
     - 36.2 ps against 47.05 ps, mean arrival 199.9 ps
   * - IR drop VDD, VSS
     - 0.61%, 0.68%
     - 0.61%, 0.68%
   * - power at SS
     - 47.8 mW
     - 47.8 mW

The two runs differ only in the thread count of the flow (10 against 14), which changes placement and routing, and so the last few ps of slack. The setup margin is small (2.1 ps, 0.2% of the period), so a later rebuild at another thread count can miss again. The mutant draw still leaves one survivor (17, the bank queues' head slot taking an insert meant for another bank), which is listed under the testbench's known weaknesses in the README.

The testbench then gained a check for a clock gate that loses its test enable (the top draw's survivor 19, one address gate of partition 2: the ``registers`` run fills all 64 slots of every partition, raises ``test_mode`` for 8 cycles and expects every held line to miss afterwards). The mutant's run now fails with ``[verdict_hit] vd2 tag 19 address d108fe hit 1, expected 0``, and the top draw catches 30 of 30 (``--only design,bench,mutants``, own output folder). The whole partition sign-off was run again with that testbench, on the same layout, and compared with the record::

    PASS  gatesim      22 of 22 items passed, 887 s
    PASS  mutants      2 of 2 items passed, 1032 s
            note: survivor 17 (all): rtl/kwb_part_bank_queues.sv:248: u_bank_queues.insert_here[2] stuck at 1 ...
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kwb_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top run 10
----------

Top run 10 is the top of the same ``make signoff`` run on the clean clone, with the RTL of 9cd2a53 (the lane window reset), the views of partition run 8, the grid of the IR drop record and clock nets on M4 to M7. Global routing left 103 gcells (M7 52, M4 36), and detailed routing ended with no violation (30,841, 6,172 and 5,003 violations after the first three passes, 0 after the last). Because its ECO stage was still running, the whole ``signoff run`` was made on the routed database before the ECO, with its own output folder (``-D results=.../kwb_top/base``)::

    fail setup/func/SS: -0.29555 ns (at least 0), g_lane[1].u_fifo.occupancy[6]$_SDFFE_PN0P_/QN to u_read_steering.entry_match_q[5]$_DFF_P_/D; 424 of 22011 endpoints miss
    fail hold/func/FF: -0.13599 ns (at least 0), u_read_steering.g_entry[7].tag_q[3]$_DFF_P_/QN to u_read_steering.rq_tag_q[0][3]$_DFF_P_/D; 1775 of 22011 endpoints miss
    fail hold/func/SS: -0.12606 ns (at least 0), u_steering.g_partition[1].u_source.lane_q[89]$_DFFE_PP_/QN to u_steering.g_partition[1].u_source.lane_q[55]$_DFFE_PP_/SI

.. list-table::
   :header-rows: 1

   * - Item
     - Top run 8
     - Top run 10
   * - setup, SS
     - -129.2 ps
     - -295.6 ps, 424 endpoints
   * - hold, FF
     - -38.9 ps
     - -136.0 ps, 1,775 endpoints
   * - slew over 320 ps at SS
     - 460 pins
     - 394 pins
   * - router violations, LVS
     - 179, 19 shorts
     - 0, pass
   * - IR drop VDD, VSS
     - 10.46%, 10.29%
     - 1.03%, 1.13%
   * - structure
     - 41 unlisted ports
     - pass
   * - DRC
     - 20 M4 markers
     - pass (deck on 176 of 880 windows)
   * - clock port skew at SS, clock slew at TT
     - pass
     - 139.2 ps against 47.05, 105.8 ps against 60
   * - power at SS
     - 286.5 mW
     - 287.1 mW

Routing, DRC, LVS, IR drop and structure now pass, and the whole run gave 19 passing checks. Timing is much worse than in top run 8. A hold miss of 126 ps at SS between two registers of the same source queue, joined by a scan hop without logic, means that their routed clocks lie that far apart, while the tree's own estimate put every top sink between 379 and 461 ps. The clock tree is balanced on placement parasitics, which top run 9 showed to be 70 to 90 ps early against global routing, and unevenly so; with the clock now on M4 to M7 the gap did not close. The tree has to be balanced on routed or global-route parasitics before timing can close, which is the next work.

The own checks on top run 10 (before its ECO stage) with partition run 8 (``make check-final CHECK_TOP=.../kwb_top/base``, and flat timing with ``scripts/checks/flat_timing.sh`` on the same files):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset, final netlists
     - pass (no control output unknown after reset)
   * - SLVT share
     - pass: 7.5% partition, 5.0% top, 6.9% design
   * - hold cells
     - fail: 11.54% partition, 12.55% top, 11.78% design
   * - utilization
     - pass: partition 56.9% at the floorplan, 66.1% routed; top 61.9% and 63.7%
   * - clock window, SS
     - fail: top flops 367.0 to 575.4 ps (skew 208.3 ps), partition pins 222.2 to 244.2 ps; partition sinks 167.9 to 239.2 ps after the pin (skew 71.3 ps) meet theirs
   * - scan shift, partition alone and all 20 chains through both levels
     - pass
   * - flat timing
     - fail: setup -295.5 ps (SS func), hold -126.1 ps (SS), -136.0 ps (FF func), every loaded driver annotated

Top run 26 after its sixth ECO iteration
----------------------------------------

The top of the clean clone's ``make signoff`` (top run 26) after the stage's three iterations and three more run by hand, with partition run 14 and its views written again with derated checks (``runs/closure.rst``, Feeds, views without derates and the hold share). Sign-off with ``--record``, which wrote the top's rows of ``runs/signoff.csv``::

    PASS  electrical   13 of 13 items passed, 216 s
    PASS  slack        36 of 36 items passed, 220 s
    PASS  lvs          7 of 7 items passed, 841 s
    PASS  ir           2 of 2 items passed, 951 s
    PASS  routing      6 of 6 items passed, 1095 s
    PASS  drc          3 of 3 items passed, 1639 s
    figures: ... cell_area_um2=7850.4 wire_length_um=6.6111e+05 power_mw=288.77 period_ns=0.941 setup_slack_ns=0.004636 hold_slack_ns=0.008331 ...
    SIGNOFF PASS kwb_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The static IR drop reads 1.16% (7.3 mV) against the top's 1.2%. The partition's sign-off is that of partition run 14 in the same clone (SIGNOFF PASS kwb_part, 28 passed).

Worst paths, from sign-off's reports (times in ns). Partition, func mode::

    SS setup
    Startpoint: u_bank_queues.return1_slot[4]$_DFF_P_
    Endpoint: u_address_table.mask[1][10]$_DFF_P_
                                 -0.0294    1.0997   library setup time
                                            1.0997   data required time
                                           -1.0942   data arrival time
                                            0.0055   slack (MET)
    FF hold (the same path in shift mode)
    Startpoint: scan_in[0] (input port clocked by clk_core)
    Endpoint: u_drain.dr_addr[18]$_DFFE_PP_
                                  0.0012    0.1724   library hold time
                                           -0.1804   data arrival time
                                            0.0080   slack (MET)

Top, func mode::

    SS setup
    Startpoint: u_read_steering.port_addr_q[0][0]$_DFF_P_
    Endpoint: u_read_steering.returned_q[0][2]$_SDFF_PN0_
                                 -0.0236    1.3013   library setup time
                                            1.3013   data required time
                                           -1.2967   data arrival time
                                            0.0046   slack (MET)
    FF hold (the same path in shift mode)
    Startpoint: g_lane[0].u_fifo.port_word_q[31]$_DFF_P_
    Endpoint: g_lane[0].u_fifo.g_macro[0].u_macro.u_macro
                                  0.0500    0.3694   library hold time
                                           -0.3777   data arrival time
                                            0.0083   slack (MET)

The paths into ``fakeregfile_64x64`` are estimates, since the macro has a typical view only.

Top run 28 after its sixth ECO iteration
----------------------------------------

The top of the interface repairs (RTL of 2992f1e) on the views of partition run 16, after four ECO iterations of the clean clone's ``make signoff`` and the flavor and clock iterations run by hand in the clone (``runs/closure.rst``, Layout of the interface repairs). Signed off in the clone at f6f7a62 as ``make signoff`` does it: the partition's own run (SIGNOFF PASS kwb_part, 28 passed), then the top with ``--record``, which wrote the top's rows of ``runs/signoff.csv``: SIGNOFF PASS kwb_top, 28 passed, setup +5.482 ps at SS, hold +8.099 ps at FF, port skew 46.2 ps (at most 47.05), static IR drop 1.17% (7.3 mV), 290.2 mW with each partition counted from its own run, 0 router violations, DRC and LVS pass. The worst setup paths run from ``u_read_steering.port_addr_q[0][0]`` and ``reads_released_q[0][0]`` into ``rq_addr_q[0][*]``, closed by the flavor iteration's 14 SLVT swaps.

Partition run 18
----------------

The partition of the RTL of 2992f1e with the flow of 1a88a7a (macro pin buffers centred over an M5 strap, clock leaves cut at a span of 45 um), after two ECO iterations (``runs/closure.rst``, Static drop and clock slew of the partition's clock leaves). Signed off with ``--record``, which wrote the partition's rows of ``runs/signoff.csv``: SIGNOFF PASS kwb_part, 28 passed, setup +6.293 ps at SS, hold +2.913 ps at FF, static IR drop 0.61% (3.82 mV on VSS at data macro 1; 0.59%, 3.74 mV on VDD), clock pin slew at TT at most 47.8 ps with no pin over (limit 60), port skew 30.5 ps at SS (at most 47.05), 47.7 mW, 5,444.2 um2 of cells, 31,640 cells at synthesis, 284,384 um of wire, 0 router violations, DRC and LVS pass. The run of db93e36 before it (partition run 17) had failed on the drop (0.94%), the clock pin slew (62.0 ps at TT) and the record. The top was not signed off on it.

Worst paths, from sign-off's reports (times in ns). Func mode::

    SS setup
    Startpoint: u_ingress.p0_valid$_SDFF_PN0_
    Endpoint: u_address_table.link[10][5]$_DFFE_PP_
                             -0.0237    1.1095   library setup time
                                        1.1095   data required time
                                       -1.1032   data arrival time
                                        0.0063   slack (MET)
    FF hold (the same path in shift mode)
    Startpoint: u_ingress.return3_data[254]$_DFF_P_
    Endpoint: u_data3.u_macro (wdata_in[62])
                              0.0500    0.2238   library hold time
                                        0.2238   data required time
                                       -0.2267   data arrival time
                                        0.0029   slack (MET)

The hold path into ``fakeregfile_64x64`` is an estimate, since the macro has a typical view only.
