Kapuas-WB specification
=======================

Kapuas-WB is the write staging buffer of one HBM4 channel pair on the base die. Host write lines arrive from the die-to-die adapter on two 256-bit lanes, wait in one of four partitions (one per pseudo-channel) until DRAM timing lets them go, and drain toward the channel controller at one line per cycle per partition. Every host read gets a hazard verdict that tells the controller whether an older line to its address is still held. The block is built in the ASAP7 kit at 1.0625 GHz as a top level ``kwb_top`` with four hardened instances of ``kwb_part`` and 30 two-port 64x64 macros (``fakeregfile_64x64``).

What is seen at the ports and registers, with every ordering rule, is given in the Kapuas-WB interface. This note gives the structure behind it, the clock and floorplan plan, and the derivation of sizes and budgets.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Signal layers
     - Supply layers
   * - top
     - ``kwb_top``
     - 1
     - M2 to M7
     - up to M9 (M8 and M9 mesh)
   * - partition
     - ``kwb_part``
     - ``u_part0`` to ``u_part3``
     - M2 to M6
     - up to M6

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Mode
     - Domain
   * - ``clk_core``
     - port ``clk``
     - 941 ps
     - ``func``
     - everything but the register block
   * - ``clk_reg``
     - ``clk`` gated every other cycle in ``kwb_clock_divider``
     - 1882 ps
     - ``func``
     - AXI4-Lite register block
   * - ``clk_shift``
     - port ``clk``
     - 10 ns
     - ``shift``
     - every scan flop, with ``clk_reg`` passing every ``clk`` pulse

- The divider is a toggle register that enables an integrated clock gate on every other cycle. ``clk_reg`` therefore rises with every other rising edge of ``clk`` and is high for half a ``clk`` period. The gate's test enable is ``test_mode``, so in scan the register block sees every ``clk`` pulse through the same cells as in function. The capture paths of scan test are timed in the ``shift`` mode, which holds ``test_mode`` at 1 and leaves ``scan_en`` free, so that shift and capture paths are both checked at 10 ns for setup and hold.
- Corners are SS (0.63 V, 100 C) for setup, hold, power and IR drop, FF for hold and TT for clock-pin slew. Uncertainty is 28 ps for setup and 8 ps for hold in both modes. OCV is 5% on cells and nets and 10% on the macros, which have a typical view only.
- Resets are synchronous and active low. ``rst_n`` is retimed by two registers in the top, then fanned out through one reset register per partition. The register block's reset is the OR of ``axi_aresetn`` (sampled on ``clk_reg``) and a hold from ``rst_n`` that starts at the last ``clk_reg`` edge before the divider stops and lasts until two ``clk_reg`` cycles after it restarts.
- Scan is full: every flop is a scan flop, with four chains in each partition and four in the top, on ``scan_in[19:0]`` and ``scan_out[19:0]``. No chain crosses a level. ``test_mode`` forces every clock gate open.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
     - Size
   * - ingress
     - P0 input register, slot allocation from a free list, write of data and mask macros, merge of fetch returns
     - 64 slots
   * - address table
     - ``LINES`` entries of address and state in flops, one lookup port for verdicts, a write-after-read mask per entry, a youngest-line bit per entry
     - 64 entries, the largest unit
   * - read table
     - pending reads (address, tag), searched by each new line, retired by tag
     - 16 entries
   * - bank queues
     - 16 linked FIFOs of slot numbers, registered head-ready bits, round-robin bank pick
     - 16 banks
   * - drain
     - macro read, CRC-16 over the 256 data bits, drain register, drain credits, fetch commands
     -
   * - verdict
     - lookup pipeline at a fixed latency, read table insert
     -
   * - storage
     - four data macros (64 bits of a line each) and one macro for the byte mask, the address and flags
     - 5 macros

``LINES`` is 64 because the data store has 64 line slots in macros of 64 words. A larger value would need deeper macros than the requirements fix, and a smaller one would leave slots unused.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Line path
     - Read path
     - Drain path
   * - 0
     - P0: input register, slot from the free list, search of the read table and of the reads in R1 and R2
     - R0: input register, read table entry allocated, lookup against the table and the P0 line
     - D0: bank pick drives the macro read address
   * - 1
     - P1: macros written, table entry valid with its write-after-read mask
     - R1: match vector register
     - D1: macro read data
   * - 2
     -
     - R2: verdict register
     - D2: CRC-16 and drain register

- The bank pick is a loop (pick, head update, new head's readiness) that closes in one cycle, so head-ready bits are registered per bank and never computed from a 64-way mux in the same cycle as the pick.
- A line and a read are handed over in one cycle only when the line is older. A line in P0 therefore leaves the read in R0 out of its search, and counts the reads in R1, R2 and the table. An entry that retires in the same cycle is left out too.
- A bank head is not picked for a drain in the cycle in which a read to the head's address is in R0. A fetch of that head may be picked, and so may the head of any other bank or a head to another address of the same bank. With one port register after D2 and one after R2, a line picked in cycle r drains on the port in cycle r+3, which is the verdict's cycle of the read in R0 in cycle r. A line to the read's address that the lookup counts therefore drains after that cycle, and a line picked before r has drained on the port by cycle r+2.
- The hold is a registered bit per bank, formed in the cycle before R0, so that the pick only reads it. In that cycle the address table compares the read that enters R0 with every entry and registers the result for the lookup in R0. The bank queues take the bit of the line that will be the bank head in R0: the head, the second when the head is popped in that cycle, or the line in P0 when it enters the bank as its head.
- The data macros have one write port. A fetch return is delayed inside the partition until the cycle that the partition kept free by lowering ``in_ready`` one cycle ahead.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - landing FIFOs
     - one per lane, credit return, five macros each (318 of 320 bits used, 64 entries); the head is the macro read data, read again while it waits, and each entry's partition number is kept in flops beside the macros
   * - order and steering
     - per-partition order over both lanes and both read ports, a three-entry steering queue per partition that both lanes can write in one cycle
   * - read steering
     - two read queues of eight entries, release rule, one read per partition per cycle, pending-tag bits
   * - south ports
     - registers for drain, fetch, read return, verdict and completion ports
   * - register block
     - AXI4-Lite slave on ``clk_reg``
   * - clock and reset
     - divider with test bypass, reset retiming for both domains

Every top port is registered next to its pin, so port budgets never reach into a partition. A popped line crosses the die in a line register, and the lanes count the free entries of each steering queue (three credits per queue, returned through a register near the lanes), so that no decision waits in the same cycle on a signal from the far end of the die. The read steering keeps its own copy of the count of lines handed to each partition, built from those credit returns. Partition inputs come straight from top registers and partition outputs go straight into top registers. A cycle model with uniformly random addresses and both lanes at full rate gave 1.75 lines per cycle with one steering register per partition, 1.96 with two entries and 2.00 with three, so the queue has three.

Verdict latency
~~~~~~~~~~~~~~~

Without contention a verdict takes 6 cycles from the cycle in which the read is presented, against 8 allowed:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
   * - 1
     - ``rcK`` port register
   * - 2
     - release register (read queue bypassed when empty)
   * - 3
     - R0
   * - 4
     - R1
   * - 5
     - R2
   * - 6
     - verdict port register

Clocking
--------

The clock enters at the middle of the west edge. A balanced trunk runs east in the north band and branches to the four partition clock pins at the middle of each partition's north edge.

.. list-table:: Clock window at SS
   :header-rows: 1

   * - Item
     - Target
     - Derivation
   * - every core-domain sink (flops and macro clock pins, both levels)
     - 380 to 480 ps, mean near 430 ps
     - skew across the subsystem at most 100 ps
   * - partition clock pin
     - 230 ps within 10 ps
     - inside the 25 ps that the requirements allow against the budgets
   * - partition sinks after the pin
     - 160 to 240 ps
     - 80 ps of skew inside a partition, 230 + 160 - 10 = 380 and 230 + 240 + 10 = 480
   * - insertion delay
     - at most 595 ps, 715 ps through the divider
     - requirements
   * - ``clk_reg`` sinks
     - near 430 ps
     - ``clk_reg`` is taken from an early tap of the core tree

- Useful skew stays inside the window. Input port registers sit early (up to 40 ps before the mean, inside the 47 ps that sign-off allows port registers at 5% of the period), so that hold at 0 ps minimum input delay needs about one cell per input.
- On the zero-logic hops into a partition (steering queue and read return), the top's launching registers sit late in the window and the partition's capturing registers early, so hold closes with few buffers.
- Macro clock pins are taken off the macro tree before clock tree synthesis and hung on the register tree after it, so that the tree builder does not clock them early. Each macro gets a leaf buffer of its own, driven from the net of the leaf buffer of its nearest flop, because on a shared leaf net its clock pins arrived 30 ps late and cost hold buffers at the write ports. In the partition each clock pin gets a buffer of its own, at the free spot nearest the macro's clock pins, so that the buffer's input wire, not the pin's 25 fF, takes the distance (with one buffer for both pins beside the flop's leaf buffer, three data macros of partition run 16 were clocked 245.0 to 251.1 ps after the pin). At the top each clock pin gets a buffer of its own beside the flop's leaf buffer.
- The partition pins are fed by a trunk of their own, an H-tree from the clock port with equal branches, built after the tree builder has clocked the top's registers. The top's tree is then delayed at its root until its sinks reach the middle of the window.
- The partition's tree is built with SLVT clock buffers (``BUFx12f``, ``BUFx16f``). With LVT buffers its sinks lay 290 to 380 ps after the pin. Routed and extracted (partition run 7), its sinks lie 180 to 238 ps after the pin at SS, with 58 ps of skew. The trunk to the partition pins is bound by its wire (about 370 um from the port to each pin, 33 ps a 100 um stage at SS), so 230 ps is about as early as the pins can be reached.

Timing exceptions
-----------------

There is one exception beside the case analysis of the modes. The AXI4-Lite ready and valid outputs are gated by ``u_reset.register_edges_q[1]``, a ``clk_core`` register that holds the register block in reset after ``rst_n``. It rises and falls only at ``clk_reg`` edges. It falls at the first ``clk_reg`` edge after ``rst_n`` is sampled low, which is the last one before the core reset stops the divider, so the outputs always have a whole ``clk_reg`` period after it changes. The ``func`` SDC gives these paths two ``clk_core`` cycles for setup (``set_multicycle_path -setup 2 -start``, hold at its default edge). Two assertions in ``kwb_reset_control`` (``ready_rises_at_register_edge`` and ``ready_falls_at_register_edge``) check the premise in every bench run.

Port budgets
------------

Budgets count from the mean clock arrival at the registers. An output register has the period less the output delay and the setup uncertainty for its clock-to-output, derate and wire, and an input register has the same less its setup time for wire and setup.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (func, SS)
     - Left inside the block
   * - ``ing*``, ``rc*`` in, credits, ``vd*``, ``cp*``, ``reg_phase``, ``rst_n``
     - 424 ps
     - 941 - 424 - 28 = 489 ps
   * - ``dr*`` out
     - 376 ps
     - 941 - 376 - 28 = 537 ps
   * - ``rr*`` in, ``dr*_credit``
     - 471 ps
     - 941 - 471 - 28 = 442 ps
   * - ``axi_*``
     - 941 ps against ``clk_reg``
     - 1882 - 941 - 28 = 913 ps
   * - every port in ``shift``
     - 4 ns
     - 10000 - 4000 - 28 = 5972 ps

Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs drive 8 fF. Minimum delays are 0 ps.

Partition budgets are given in the partition budgets section below. They are derived from the top registers that feed each partition pin or take from it, which sit within 40 um of the pin.

Power
-----

- Partition: M1 and M2 rails, M5 and M6 straps over the macros (whose supply pins are M4 stripes), supply pins on M6.
- Top: its own cells as in a partition, M7 straps to join M6 to M8, and an M8 and M9 mesh.
- Sources are bump sites on M9, one per rail in each 40 um square of the die, each a 16 um pad that joins every strap of its rail beneath it. The channel pair's bump map is not given, so this is an assumption that the integration notes repeat.
- Static IR drop is 2% per rail in all, shared out as 0.8% inside a partition (5.0 mV of 0.63 V) and 1.2% in the top (7.6 mV), because the drops of the two levels add. Each macro is taken at 1.5 mW. Power and IR are read at SS.

Partition budgets
-----------------

Every partition port faces a top register within 40 um, with no logic between. The budgets count from the mean clock arrival at the partition's registers (partition pin at 230 ps, sinks 160 to 240 ps after it). Top registers that launch into a partition sit late in the window (430 to 480 ps) and top registers that capture from it sit early (380 to 430 ps). Clock-to-output, setup and hold are those of ``SDFHx1_ASAP7_75t_L`` driving 8 fF (40 um of wire and one flop input).

.. list-table::
   :header-rows: 1

   * - Term
     - Input max (SS)
     - Input min (FF)
     - Output max (SS)
     - Output min (FF)
   * - top register against the partition mean
     - +50 ps
     - 0 ps
     - +50 ps
     - 0 ps
   * - 5% derate on the unshared clock paths
     - +20 ps
     - -18 ps
     - +16 ps
     - +18 ps
   * - clock-to-output, or setup and hold, of the top register
     - +104 ps
     - +45 ps
     - +44 ps
     - +2 ps
   * - 40 um of wire
     - +3 ps
     - 0 ps
     - +3 ps
     - 0 ps
   * - sum
     - 177 ps
     - 27 ps
     - 113 ps
     - 20 ps
   * - budget in the partition's SDC and sign-off configuration
     - 180 ps
     - 0 ps
     - 115 ps
     - -20 ps

The minimum input delay is set to 0 ps rather than 27 ps, which leaves margin for a launching register that lands early. The scan and test ports run straight between top pins and the partition, so they take the top's budget plus 150 ps of buffered wire: 600 ps in ``func`` and 4.6 ns in ``shift``. Inputs are driven by ``BUFx2_ASAP7_75t_L`` and outputs see 8 fF. The partition's timing views are written without drivers, one corner per session.

Floorplan
---------

RTL is frozen at commit 8589959. Later RTL changes need a reason from a report, a review or a failing test. The outlines in the table are final. The partition's core holds 4,976 um2 of cells and 1,170 um2 of macros in 10,840 um2, which is 56.7% at the floorplan, 57.4% placed and 62.0% routed (partition run 7). With the repairs of the early fetch return and the read hold, the partition's cells at the floorplan grew to 5,136 um2, 58.2%, over the target of 56% +/- 1 in the fixed outline (partition run 16). With the two-input XOR2xp5, XNOR2xp5, NAND2xp* and NOR2xp* cells free to synthesis in the partition, the same RTL takes 4,879 um2, 55.8% at the floorplan and 57.3% placed (the placement of partition run 17). The top's core holds 6,002 um2 of its own cells and 47,580 um2 of partitions and landing macros in 86,573 um2, which is 61.9% at the floorplan and 62.2% placed (top run 8). The top's size is set by routing across the north band, not by its cell area.

.. list-table::
   :header-rows: 1

   * - Item
     - Partition
     - Top
   * - cells at synthesis
     - 30,558 in partition run 16 (estimate 24,000)
     - 37,802 of its own in top run 28 (estimate 13,000)
   * - standard cell area with scan flops
     - 4,894 um2
     - about 5,900 um2
   * - macros
     - 5 x 8.36 x 28 um = 1,170 um2
     - 10 landing macros, four partitions
   * - core
     - 80.46 x 134.73 um, (4,894 + 1,170) / 10,840 = 56%
     - 1.08 um inside the die
   * - die
     - 82.62 x 136.89 um
     - 400 x 220 um (1.82 to 1)

- Partition: the first estimate's 72 x 120 um shape (height about 1.67 times the width) is kept and sized for 56% at the synthesized area. Macros stand in two columns flush with the west (``u_data0``, ``u_data1``, ``u_meta``, mirrored) and east (``u_data2``, ``u_data3``) core edges, pins facing the middle, with a 2 um halo (5 um on the pin side), origins on the M4 track grid. Line data enters on the north edge and drains on the south edge. The south edge carries 581 pins and the north edge 370, so pins alternate between M3 and M5, since one layer would need a pin every 0.14 um.
- Top: four partitions in a row with 10 um channels, a 12 um south band for the south port registers, a 66 um north band and 19.8 um bands beside the row. The north band was widened from the first estimate of 44 um because global routing overflowed there: both lanes cross the north band toward all four steering queues, and the partitions leave only M6 and M7 to the top over their area. The ten landing macros stand upright in one row in the north band, lane 0 west and lane 1 east, in back-to-back pairs. The clock enters at the middle of the west edge.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at synthesis
     - Estimate
     - Macros
   * - partition
     - 30,558 each (partition run 16)
     - 24,000
     - 5 each
   * - top
     - 37,802 of its own (top run 28)
     - 13,000
     - 10
   * - total
     - about 160,000
     - 109,000
     - 30

The first estimates are corrected to these counts. The top's own count is higher than planned because of the per-partition order queues (128 entries each), the three-entry steering queues of 310 bits, the landing FIFOs' partition flops and line registers, and the registers added for timing, and it stays within the locked planned size of 26,000 times 1.5 that sign-off allows. At the first synthesis the partition's 28,841 cells included 6,985 flops, most of them in the address table.
