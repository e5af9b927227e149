Design review
=============

The plan was reviewed before design work by reviewers who had only the hand-off sheet and the plan. A second review of the plan later added the cases R2-1 to R2-5, and the rows from F-1 on are faults found in the design by its own checks. Every row below holds for the plan as it now stands, and names the test or run that covers it. Runs of the testbench are named by their plusargs (``test=hazard`` and so on), and the Murphi models are described in the Kapuas-WB ordering models.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - DR-1
     - Lane 1 is held behind lines to a full partition 2 when it accepts W1 to X in partition 1, and lane 0 accepts W2 to X a cycle later. W2 is handed over first and DRAM keeps W1's data.
     - serious
     - The top keeps order per partition over both lanes and both read ports.
     - message model; ``test=ordering``
   * - DR-2
     - A partition holds ``in_ready`` low for fetch returns, line J to B waits, and a per-lane count releases read R to B ahead of J, so R gets ``hit`` = 0 with J pending.
     - serious
     - As DR-1: a read waits for every older line to its own partition.
     - message model; ``test=ordering``
   * - DR-3
     - Read R to A is accepted one cycle before line W to A. R enters the read table only at R2, so W's search in P0 misses it and W drains before R returns.
     - serious
     - The read's entry is allocated as it enters R0, and a line's search also compares the reads in R1 and R2.
     - pipeline model; ``test=hazard`` (offsets 0 to 4, every port pair)
   * - DR-4
     - A read retires in the cycle in which a line to its address searches the table, and the line keeps a stale mask bit. A later read hits the line and both wait for each other.
     - serious
     - The search leaves out an entry that retires in the same cycle.
     - pipeline model; ``test=hazard``
   * - DR-5
     - A lane hands over two lines in one cycle and reports one completion and one credit, and stops after enough of them.
     - serious
     - Completion and credit are given when a line leaves its landing FIFO, at most one per lane per cycle.
     - bench check in every run that credits returned equal lines accepted and every line completes once
   * - DR-6
     - With one steering register per partition the lane heads collide one cycle in four, and ingress sustains 1.75 lines per cycle.
     - serious
     - A three-entry steering queue per partition that both lanes can write in one cycle.
     - ``test=workload``: ``FIGURE ingress_lines_per_cycle`` at least 1.95
   * - DR-7
     - Both resets rise together and the register block never sees a clock edge in reset. A core reset during an AXI read stops the register clock with ``rvalid`` high.
     - serious
     - ``rst_n`` holds the register block in reset until two register clock cycles after the divider restarts, and its ready and valid outputs are low in reset. ``reg_phase`` gives the phase.
     - ``test=reset_core``, ``test=reset_both``; four-state simulation
   * - DR-8
     - ``rst_n`` falls with lines in a landing FIFO and the adapter keeps its credits, or a fetch return from before the reset lands in a slot that now holds a new line.
     - serious
     - Adapter and controller reset with ``rst_n``, senders start at zero credits, the block grants credits after its reset, stale returns are dropped and counted.
     - ``test=reset_core``, ``test=errors``
   * - DR-9
     - A read table stays full for hundreds of cycles while lines flow to other partitions, narrow per-lane counts wrap and the read is held for good.
     - moderate
     - Per-partition order hands over no younger request to the waiting read's partition, so no count runs ahead.
     - ``test=ordering`` (full read table for over 256 cycles)
   * - DR-10
     - Two pending reads with one tag cannot be told apart, and one return retires both.
     - moderate
     - A tag is unique while pending. The top flags reuse, and a return retires only the oldest match.
     - ``test=errors``
   * - DR-11
     - Per-level skew budgets add up to 130 ps against 100.
     - serious
     - Every core sink between 380 and 480 ps at SS, partition pins at 230 ps within 10 ps, 80 ps inside a partition.
     - insertion-delay and skew report per instance and macro group; flat timing
   * - DR-12
     - Input hold at 0 ps minimum delay needs one to two buffers on each of about 1,800 inputs.
     - serious, fixed in part
     - Input port registers sit early in the window, zero-logic hops into a partition launch late and capture early.
     - hold-buffer share per level and overall; FF hold in sign-off
   * - DR-13
     - Two rows of upright landing macros do not fit a 34 um north band.
     - serious
     - One row of ten upright macros in back-to-back pairs in a 44 um band.
     - CI floorplan check (macro orientation, bands, channels)
   * - DR-14
     - AXI budgets are against a clock that no port carries.
     - moderate
     - ``reg_phase`` output on the west edge.
     - ``test=registers``; output budget of ``reg_phase`` in sign-off
   * - DR-15
     - An output register seems to have 38 ps left for a 424 ps output delay.
     - not a fault
     - Budgets count from the mean clock arrival, which leaves 489 ps for clock-to-output, derate and wire.
     - placed timing of the port groups; output-delay items of sign-off
   * - R2-1
     - Lines L1 and L2 to A are pending when read R to A arrives, or only L1 is. Both give ``hit`` = 1 and then a drain of L1, so the controller cannot tell when R is safe.
     - serious
     - The verdict carries ``vdN_slot``, the slot of the youngest older pending line. Its drain comes after the verdict, because a bank head is not picked for a drain while a read to its address is in R0.
     - message and pipeline models; ``test=hazard`` (several pending lines to one address)
   * - R2-2
     - Line L and read R to A are handed over in one cycle (L older). L's search includes R's new entry, L waits for R and the controller waits for L.
     - serious
     - The top hands over a line and a read in one cycle only when the line is older, and the line's search leaves out the read in R0.
     - pipeline model; ``test=hazard`` (same-cycle line and read)
   * - R2-3
     - The controller leaves reset earlier than the partition and its first drain credits are lost, or the adapter leaves reset later than the block and loses its credits.
     - serious
     - The interface fixes the cycles after ``rst_n``: drain credits are counted from E4 and sent from E8, and the block grants its credits after E8.
     - ``test=reset_core``, ``test=reset_both``
   * - R2-4
     - Scan capture clocks the register block through the test bypass, which no mode times, and a short path to a core flop may fail hold.
     - moderate
     - The divider is a clock gate, so the register clock has the same cells in both modes, and the ``shift`` mode holds ``test_mode`` high and leaves ``scan_en`` free, so capture paths are timed at 10 ns for setup and hold at both corners.
     - ``shift`` mode of sign-off timing
   * - R2-5
     - An adapter that registers its credit input and its command output sees a spent read credit again five cycles later, so four credits per read port give it only 0.8 read commands per cycle per port.
     - serious
     - Eight read queue entries and eight credits per read port, so a port holds at least one credit for every cycle of the loop.
     - ``test=reads``: ``FIGURE read_commands_per_cycle`` at least 1.95
   * - F-1
     - In the synthesized netlist, ``axi_bresp`` and ``axi_rresp`` were unknown for five cycles after reset had taken effect, because their registers are reset only on ``clk_reg`` edges and ``clk_reg`` is stopped during ``rst_n``. The RTL simulation hid it.
     - moderate
     - The register block gates ``axi_bresp``, ``axi_rresp`` and ``axi_rdata`` with the same signal as ready and valid, so they are low while it is in reset.
     - own four-state check on netlists (``make check-xprop-netlist``)
   * - F-2
     - The scan stitch left the RTL's tie-off buffer on each ``scan_out`` net, so the written netlist gave the port two drivers.
     - serious
     - The stitch script removes the tie and any buffer after it, with their nets.
     - own scan shift check (``make check-scan``)
   * - F-3
     - A scan chain of the top ended 360 um from its ``scan_out`` pin and missed its output budget by 30 ps.
     - moderate
     - Each chain ends at the end of its walk nearer its scan output.
     - placed timing, top run 5
   * - F-4
     - ORFS wrote the SDC between stages without ``set_timing_derate``, so repair ran without OCV.
     - serious
     - The derates are set again at every stage.
     - placed timing, partition run 4
   * - F-5
     - Global routing of the top overflowed in the north band and over the partitions, whose views block M1 to M6.
     - serious
     - The partition's abstract opens M6 over its area, and the die is 400 x 220 um (66 um north band, bands beside the row). 166 gcells overflow after ten passes; the top's own global routing step allows them.
     - top global route, runs 3, 4, 6 and 8 (``runs/top_route.rst``)
   * - F-6
     - A read could take 7 to 9 cycles to its verdict with no older request to its partition waiting in the block: when it took the last free read table entry, and when it followed another read by two cycles. The partition's one-cycle-ahead ``rq_ready`` assumed that every grant was used, and a retiring entry was counted free only after the return had been registered.
     - moderate
     - An unused grant stays open for the next cycle, and an entry whose return is on the port is counted free one cycle early. Each case now takes 6 cycles, and a read presented in the cycle of the return that frees the last entry takes 7.
     - ``test=hazard``, ``test=partial`` and ``test=workload`` (every read without contention checked against 8 cycles, reads outside the cases against 6)
   * - F-7
     - The macros stood on the row grid but off the M4 tracks, so the router found no path to some of their pins (``DRT-0255``).
     - serious
     - Every macro origin lies on a multiple of 0.432 um in x and 2.16 um in y.
     - partition run 7, detailed route with no violation
   * - F-8
     - The tree builder finds no path to the sinks of the generated ``clk_reg`` and delayed the divider's gate by 250 ps, so the register block was clocked 250 ps after the core.
     - serious
     - The generated clock is taken out while the tree is built and the SDC is read again after it.
     - clock tree record, top trial
   * - F-9
     - The builder's tree of the top spread its sinks over 165 ps against the 100 ps allowed over the design.
     - serious
     - The attach step moves displaced tree buffers back, splits long tree nets, gives each macro pin its own leaf buffer and delays early branches to a floor. 66 ps at placement.
     - clock tree record; routed figure pending (top run 7)
   * - F-10
     - Immediate assertions of the top's RTL fired in gate simulation from a random start before reset had acted.
     - moderate
     - The assertions start once reset has been seen.
     - sign-off gate simulation, partition run 7 (rerun pending)
