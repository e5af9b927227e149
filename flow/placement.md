# Placement of both levels

We placed the partition and the top through ORFS detailed placement on the designed floorplans, with scan flops swapped and stitched, clock gates as instantiated by the RTL, 5% OCV (10% on the macros) and the 28 ps setup uncertainty. Clocks are ideal until the tree is built, so these figures leave out skew and insertion delay. Slack was read at SS in the functional mode as sign-off reads it (`scan_en` and `test_mode` held at 0), from placement parasitics, by `flow/scripts/report_timing.tcl`. The goal of this pass is a placed WNS of -47 ps (5% of the period) or better.

## Partition

| Run | RTL | Outline | Cells at synthesis | Start utilization | WNS | TNS | GR overflow |
|---|---|---|---|---|---|---|---|
| 1 | first | 86.4 x 142.56 um | 36,188 | 56% | -37 ps (flow SDC: -99 ps) | -123 ns (flow SDC) | not run |
| 2 | second | 86.4 x 142.56 um | 28,914 | 51% | -40 ps | -5.3 ns | 0 |
| 3 | second | 82.62 x 136.89 um | 28,841 | 56% | -30 ps | -0.27 ns | 0 |
| 4 | second | 82.62 x 136.89 um | 28,841 | 56% | -4.8 ps | -0.04 ns | 0 |

In run 1 the flow's own report showed -99 ps on the scan enable tree:

    600.00  600.00 v input external delay
      ...  947.03 v u_address_table.addr[1][465]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
                -99.82   slack (VIOLATED)

The flow leaves `scan_en` free so that shift paths get hold repair, so it timed the enable into 6,985 SE pins at the full clock. We had given `scan_en` and `test_mode` the 600 ps budget of the scan ports, although both are constant in the functional mode. They now take the data budget of 180 ps in `func.sdc`, which leaves the tree 660 ps, and the report of the flow then matched the functional one.

Run 2 picked up a smaller RTL and ran at 51%, under the 56% that the hand-off sheet asks for. Run 3 has the outline derived again from its synthesis.

The worst paths of run 3 lie in the RTL, from the registered read return through the retire compare to the write-after-read masks of the address table:

    u_bank_queues.return1_slot[0]$_DFF_P_/QN   63.9
    ... XOR2, OR5, OR4, OA22, AND4, AND4, OR2, OR4 ...
    place3613/Y (BUFx10, fanout 37)           727.5
    u_address_table.mask[1][198]$_DFF_P_/D    906.8   slack -29.8

Only ten endpoints miss. About 330 ps of the path is the buffer tree that spreads the retire decode to the masks. Run 2's worst path was the bank pick loop (`u_bank_queues.pick_allowed` to `head_mask`, -40 ps), which run 3 meets with 26 ps to spare.

Run 4 is run 3 with the derates set at every stage (see below), so that placement and repair saw the same OCV as the report. Its worst path is the same retire path, at -4.8 ps, and the flow's own report now agrees with ours to the picosecond. Placed utilization is 57.2%.

Global routing of run 3 (M2 to M6, stock layer adjustments) had no overflow, with M3 at 57% and M5 at 32% of its capacity.

## Top

| Run | RTL | Outline | Partition view | Cells at synthesis | WNS clk_core | WNS clk_reg | TNS |
|---|---|---|---|---|---|---|---|
| 1 | first | 386 x 200 um | placed run 1 | 33,790 | -422 ps | -233 ps | -748 ns |
| 2 | second | 386 x 200 um | placed run 1 | 33,920 | -154 ps | -235 ps | -63 ns |
| 3 | third | 371 x 195 um | placed run 3 | 31,436 | -197 ps | +311 ps | -5.4 ns |
| 4 | fourth | 371 x 207 um | placed run 4 | 33,175 | -30 ps | met | -0.03 ns |

The top is timed with the partitions as their placed views (ideal clocks inside), so paths inside a partition do not appear. The worst paths are in the RTL:

- Run 4: the RTL now registers the read steering compare, and one endpoint fails: `scan_out[19]` (-30 ps against its 424 ps budget). Chain 19 covered the east stripe of the top and ended there, 360 um from its pin on the west edge. The stitch script now ends each chain at whichever end of its walk lies nearer its scan output.
- Run 3: 39 of the 46 failing endpoints are in the read steering, from the registered read command address through the release rule to `u_read_steering.rc_credit`, `owed_q` and `returned_q` (20 levels, -197 ps). The address register drives 64 loads through four buffers before the compare. Six are in the landing FIFOs and one is a scan output.
- Runs 1 and 2, `clk_reg` outputs: `axi_arready`, `axi_wready`, `axi_awready`, `axi_bvalid` and `axi_rvalid` are gated by `u_reset.register_edges_q`, a `clk_core` register, so the timer launches them at the `clk_core` edge between two `clk_reg` edges, which leaves no time before the 941 ps output budget (-235 ps).
- Run 1: the read steering release rule, `u_read_steering.port_addr_q` to `owed_q`, 22 levels (-422 ps).
- Run 2: read data of a lane 0 landing macro (240 ps clock to output with the 10% derate) through lane 1's ordering logic into `g_lane[1].u_fifo.stage_q` (-154 ps).

Global routing of top run 3 (M2 to M7, two congestion iterations) left 65,687 gcell overflows, nearly all horizontal (M2 30,810, M4 22,899, M6 8,912). They lie in the north band and over the partitions. The partition views block M1 to M6 over their whole area, so only vertical M7 crosses a partition, and every horizontal run must stay in the bands and channels. The north band is also crossed by both lanes on their way to all four steering queues. Run 4, with a 56 um north band (371 x 207 um), left 16,504 (M2 8,500, M4 4,031, M6 1,466) after the same two passes. What remains lies half over the partitions, from nets that the router sends across them: scan outputs of the partitions on their way to the west edge, the clock before its tree, and spill from the north band. The west pins other than the clock now sit beside the north band. A further option is to keep partition signals on M2 to M5, so that M6 over the partitions is free for the top.

## Flow faults found on the way

- ORFS reads back, at every stage, the SDC that `write_sdc` wrote at the end of the one before, and `write_sdc` leaves out `set_timing_derate`. Runs 1 to 3 were therefore repaired without OCV, although the slack above was read with it. `flow/scripts/stage_setup.tcl` now sets the derates again at every stage (through `LAYER_PARASITICS_FILE`, which ORFS sources right after the SDC).
- The scan swap first ran in odb before the floorplan, deleting each flop and creating its scan twin under the same name. An SDC exception on a flop (the AXI multicycle path from `u_reset.register_edges_q[1]`) then lost its startpoint, and the next stage stopped on the SDC that ORFS wrote (`STA-0562`, `-from` with no object). The swap now runs in Yosys at the end of synthesis (`chtype`, then `SE` connected to `scan_en`), so every instance keeps its name and its constraints.

## Not done or not checked

- No clock tree, so no hold figure, skew or insertion delay yet. The partition views are from placed databases with ideal clocks.
- The top's figures come from a netlist whose RTL has since changed.
- Timing at FF was not read. The shift mode was not timed in the flow.
