Kapuas-WB interface
===================

Kapuas-WB takes host write lines on two ingress lanes, holds them per pseudo-channel in four partitions, drains them toward the channel controller one line per cycle per partition, and answers every host read with a hazard verdict. This note gives what is seen at the ports and registers of ``kwb_top``, fully enough to verify the block from. Every port is registered inside the block next to its pin, and every input is sampled on the rising edge of ``clk``.

Cycles are counted in ``clk`` periods (941 ps). "Presented in cycle t" means that the input is high in the cycle that ends with edge t, so the block samples it at edge t.

Ports
-----

All handshakes are valid-only with credits. A sender asserts ``valid`` for one cycle per transfer and only while it holds a credit. A credit output is high for one cycle per credit.

.. list-table:: Clock, reset and test (west edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.0625 GHz in function, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - block reset, synchronous, active low
   * - ``test_mode``
     - in
     - 1
     - 1 in scan test: the register clock is ``clk`` and every clock gate is open
   * - ``scan_en``
     - in
     - 1
     - 1 shifts the scan chains
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - chains 0 to 15 run through partitions 0 to 3 (four each), chains 16 to 19 through the top
   * - ``reg_phase``
     - out
     - 1
     - high in the ``clk`` cycle that ends with a rising edge of the register clock

.. list-table:: Ingress lanes ``ing0_`` and ``ing1_`` (north edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ingK_valid``
     - in
     - 1
     - one write line
   * - ``ingK_data``
     - in
     - 256
     - line data, byte i is ``data[8i+7:8i]``
   * - ``ingK_be``
     - in
     - 32
     - byte enables, bit i enables byte i
   * - ``ingK_addr``
     - in
     - 24
     - line address: ``addr[1:0]`` is the pseudo-channel (partition), ``addr[5:2]`` the bank
   * - ``ingK_tag``
     - in
     - 6
     - write tag, returned on ``cpK_tag``
   * - ``ingK_credit``
     - out
     - 1
     - one line credit

.. list-table:: Read commands ``rc0_`` and ``rc1_`` (north edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rcK_valid``
     - in
     - 1
     - one read command
   * - ``rcK_addr``
     - in
     - 24
     - line address of the read
   * - ``rcK_tag``
     - in
     - 6
     - read tag, unique while the read is pending
   * - ``rcK_credit``
     - out
     - 1
     - one read credit

.. list-table:: Drain ports ``dr0_`` to ``dr3_`` (south edge, one per partition)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``drN_valid``
     - out
     - 1
     - one drain (``fetch`` = 0) or one fetch (``fetch`` = 1)
   * - ``drN_fetch``
     - out
     - 1
     - 1 for a fetch of the old line of a partial line
   * - ``drN_addr``
     - out
     - 24
     - line address, ``addr[1:0]`` = N
   * - ``drN_slot``
     - out
     - 6
     - the partition slot that holds the line
   * - ``drN_data``
     - out
     - 256
     - full line data of a drain; not defined for a fetch
   * - ``drN_crc``
     - out
     - 16
     - CRC-16 of ``drN_data``; not defined for a fetch
   * - ``drN_credit``
     - in
     - 1
     - one drain credit from the channel controller

.. list-table:: Read returns ``rr0_`` to ``rr3_`` (south edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rrN_valid``
     - in
     - 1
     - one return
   * - ``rrN_fetch``
     - in
     - 1
     - 0 for a host read return, 1 for a fetch return
   * - ``rrN_id``
     - in
     - 6
     - read tag when ``fetch`` = 0, slot number when ``fetch`` = 1
   * - ``rrN_data``
     - in
     - 256
     - old line data of a fetch return; not used for a read return

.. list-table:: Hazard verdicts ``vd0_`` to ``vd3_`` and completions ``cp0_``, ``cp1_`` (south edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``vdN_valid``
     - out
     - 1
     - one verdict for a read to partition N
   * - ``vdN_tag``
     - out
     - 6
     - the read's tag
   * - ``vdN_hit``
     - out
     - 1
     - 1 when an older line to the read's address is still pending
   * - ``vdN_slot``
     - out
     - 6
     - with ``hit`` = 1, the slot of the youngest such line; 0 otherwise
   * - ``cpK_valid``
     - out
     - 1
     - a line of lane K has left its landing FIFO
   * - ``cpK_tag``
     - out
     - 6
     - that line's write tag

.. list-table:: AXI4-Lite (west edge, on the register clock)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``axi_aresetn``
     - in
     - 1
     - register block reset, active low, sampled on the register clock
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - write address channel
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - write data channel
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
     - write response channel
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - in, out, in
     - 1, 1, 12
     - read address channel
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - read data channel

Clocks
------

The register clock is ``clk`` divided by two inside the block. Its rising edges coincide with every other rising edge of ``clk``, and ``reg_phase`` marks them: it is high in exactly the ``clk`` cycles that end with a register clock edge. AXI4-Lite inputs are sampled and AXI4-Lite outputs change only at those edges, so a master on ``clk`` changes its inputs right after an edge that ended a ``reg_phase`` cycle and holds them for two cycles. When ``rst_n`` is first sampled low, the register clock rises once more at the next edge that ends a ``reg_phase`` cycle (one or two cycles later), the AXI4-Lite outputs fall to 0 at that edge, and the register clock then stays low until the reset ends. With ``test_mode`` = 1 it equals ``clk`` and ``reg_phase`` is always high.

Normal operation
----------------

Write lines
~~~~~~~~~~~

- A lane holds one credit per free entry of its landing FIFO (64 entries). A line presented without a credit is a protocol error and may be lost.
- A line goes to partition ``addr[1:0]``. It is full when all 32 byte enables are set and partial otherwise.
- The line leaves its landing FIFO when it is written into its partition's steering queue. In that cycle ``cpK_valid`` is high with the line's tag and ``ingK_credit`` is high, which returns the credit. Every accepted line completes exactly once, and the lines of one lane complete in the order in which they were accepted. Each lane carries at most one completion per cycle.
- A full line drains on ``drN`` with ``fetch`` = 0, its address, its slot, its data and ``crc``. Each drain takes one drain credit.
- A partial line first fetches. When every older line in its bank has drained, the partition sends ``fetch`` = 1 with the line's address and slot, taking one drain credit. The controller returns the old line on ``rrN`` with ``fetch`` = 1, ``id`` = slot and the old data. A fetch is outstanding from the cycle after it appears on ``drN`` until its return. Bytes whose enable was 0 are taken from the return, the others from the line, and the line then drains with the merged data.
- Lines to one address drain in the order in which they were accepted, and so do all lines of one bank. Lines of different banks may drain in any order.
- A partition drains one line per cycle when it holds ready lines and drain credits. It holds at most 63 drain credits, and a controller never grants more than that many beyond the drains and fetches that it has received.

CRC
~~~

``drN_crc`` is CRC-16 with polynomial ``x^16 + x^12 + x^5 + 1`` (0x1021), initial value 0xFFFF, no reflection and no final inversion, computed over the 256 data bits from ``data[255]`` down to ``data[0]``.

Read commands and hazard verdicts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A read port holds one credit per free entry of its read queue (eight entries). Its credit returns when the read leaves the queue for its partition. A port returns at most one credit per cycle, so when two of its reads leave in one cycle the second credit follows one cycle later.
- Every read to partition N gets exactly one verdict on ``vdN``, with its tag. Verdicts of one partition come in the order in which their reads were accepted.
- Order of acceptance: requests presented in an earlier cycle are older. In one cycle, lines are older than reads, lane 0 is older than lane 1, and ``rc0`` is older than ``rc1``.
- ``vdN_hit`` is 1 exactly when at least one line to the read's address that is older than the read has not yet appeared on ``drN`` with ``fetch`` = 0 before the verdict's cycle. ``vdN_slot`` then gives the slot of the youngest of those lines. The drain of that line appears on ``drN`` after the verdict's cycle, never in it or before it. With ``hit`` = 0, every older line to the address has already drained, and ``slot`` is 0. In the verdict's cycle no line to the read's address appears on ``drN`` with ``fetch`` = 0.
- A controller that receives ``hit`` = 0 may read DRAM at once. After ``hit`` = 1 it reads once ``drN`` has shown the named slot with ``fetch`` = 0, which is the last older line to the address.
- Write-after-read: a line that is younger than a pending read to its address does not drain until the read's return has been presented on ``rrN`` (``fetch`` = 0, ``id`` = the read's tag). Such a line may still fetch.
- A read is pending from its acceptance until its return. The controller returns a read only after its verdict.
- Latency: with no older request to its partition waiting in the block and room in the partition's read table (16 pending reads), the verdict appears 6 cycles after the cycle in which the command was presented, and never more than 8. Room means fewer than 16 pending reads when the command is presented, not counting a read whose return was presented in an earlier cycle. A read presented in the cycle of the return that frees the last entry takes 7 cycles. A request waits in the block until its partition has taken it, so a line in its partition's steering queue counts.

Outcome where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - a line and a read to one address, the line presented in the same cycle as the read or earlier, on any lane and read port
     - the line is older: the read's verdict counts it (``hit`` = 1 while it has not drained), and the line does not wait for the read
   * - a line and a read to one address, the read presented one or more cycles earlier, on any port pair
     - the read is older: the read's verdict does not count the line, and the line does not drain until the read's return
   * - two lines to one address on the two lanes in one cycle
     - lane 0 is older and drains first, so DRAM ends with lane 1's bytes where both enable them
   * - two lines to one address in different cycles
     - they drain in the order of acceptance
   * - two reads to one partition on both read ports in one cycle
     - ``rc0`` is older: its verdict comes first, and both verdicts count the same older lines
   * - a fetch return, dropped or not, and a line entering the partition, on the data macros' one write port
     - the fetch return is written first and the line enters one cycle later; only throughput is seen
   * - a read return that retires a read in the cycle in which a younger line to its address enters the partition
     - the line does not wait for the retired read
   * - both lanes writing one partition's steering queue in one cycle
     - both lines are taken in one cycle, lane 0 ahead of lane 1
   * - a line waiting in the block behind an older request to its partition, and a younger line of the other lane to the same partition
     - the younger line waits too: each partition takes lines and reads in the order of acceptance over both lanes and both read ports
   * - two reads with one tag pending (a protocol error)
     - both get verdicts, ``ERROR.tag_reuse`` is set, and each return retires the oldest pending read with that tag in partition N
   * - a read return whose tag matches no pending read of partition N
     - dropped; ``ERROR.stale_read`` is set and ``STALE_RETURNS`` counts it
   * - a fetch return for a slot with no fetch outstanding
     - dropped; ``ERROR.stale_fetch`` is set and ``STALE_RETURNS`` counts it

Throughput
~~~~~~~~~~

- Both lanes together take two full lines per cycle with uniformly random addresses when drain credits keep up (at least 1.95 lines per cycle measured over a sustained run). Partial lines lower the figure, since each also takes a fetch and a fetch return in its partition. Reads to a partition share its intake with lines, and each read in a stream of lines takes the place of one line.
- One partition takes and drains one full line per cycle.

Resets
------

Both resets are synchronous and active low. No port accepts a transfer while the logic behind it is in reset: inputs presented then are ignored, and every valid, ready and credit output is low. Because ``rst_n`` is retimed inside the block, every valid, ready and credit output is low from the sixth edge after the first edge at which ``rst_n`` is sampled low, until the reset ends.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n`` alone
     - 8 ``clk`` cycles
     - the whole block: landing FIFOs, queues, partitions, credits, pending tags, counters, status, error flags and the register block; the register clock stops low
   * - ``axi_aresetn`` alone
     - 4 register clock cycles (8 ``clk`` cycles)
     - the register block alone: AXI4-Lite handshake state, ``CONTROL`` and ``ERROR``; traffic, counters and status go on
   * - both together
     - 8 ``clk`` cycles
     - as ``rst_n`` alone

Cycles after ``rst_n``
~~~~~~~~~~~~~~~~~~~~~~

Let E0 be the first rising edge of ``clk`` at which ``rst_n`` is sampled high. The die-to-die adapter and the channel controller are reset with ``rst_n`` and start with zero credits.

- ``drN_credit`` is counted from edge E4 on. A controller sends no drain credit that is sampled before E8.
- The block grants its initial credits after E8 and before E80: 64 pulses on each ``ingK_credit`` and 8 on each ``rcK_credit``. An adapter counts credits from E8 on, and may present a line or read in the cycle right after it receives the credit.
- Inputs sampled before E4 are ignored.
- The register block leaves reset two register clock cycles after the register clock restarts, by E16. An AXI4-Lite transfer presented earlier, even in the first cycle after E0, waits for its ready and then completes normally.
- A transfer that was in flight when ``rst_n`` fell is lost, including an AXI4-Lite response, and a line or read that was held by the block. A read or fetch return for a request made before the reset is stale after it: it is dropped and counted.

Cycles after ``axi_aresetn``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``axi_aresetn`` is sampled on register clock edges. The register block leaves reset at the second register clock edge after the first one at which ``axi_aresetn`` is sampled high, and an AXI4-Lite transfer presented at any time after that completes normally. An AXI4-Lite response in flight when ``axi_aresetn`` fell is lost. Lines, reads, drains, verdicts and completions are not disturbed.

Registers
---------

Registers are 32 bits at 12-bit byte addresses on the AXI4-Lite port. Writes honour ``wstrb``. A read or write of an address not listed gets ``SLVERR`` (``resp`` = 2) and read data 0. A write to a read-only register is ignored with ``OKAY``. Bits that the table does not list read 0, and writes to them are ignored. Counters wrap, and are cleared by ``rst_n`` only.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
   * - 0x000
     - ``ID``
     - RO
     - [31:0] 0x4B57_4201
     - 0x4B57_4201
   * - 0x004
     - ``CONTROL``
     - RW
     - [3:0] ``drain_enable``, one bit per partition; a partition whose bit is 0 sends no drain and no fetch, and a change applies to ``drN`` from the sixth cycle after the write's handshake
     - 0x0000_000F
   * - 0x008
     - ``ERROR``
     - RW1C
     - [0] ``tag_reuse``, [1] ``stale_read``, [2] ``stale_fetch``
     - 0
   * - 0x010 + 4N
     - ``PART_STATUS`` N (N = 0 to 3)
     - RO
     - [6:0] lines in partition N's 64 slots (lines still in its steering queue in the top are not counted), [12:8] reads pending in its read table
     - 0
   * - 0x020
     - ``LANE_STATUS``
     - RO
     - [6:0] lines in landing FIFO 0, [22:16] lines in landing FIFO 1
     - 0
   * - 0x030
     - ``LINES_ACCEPTED``
     - RO
     - lines accepted on both lanes
     - 0
   * - 0x034
     - ``READS_ACCEPTED``
     - RO
     - reads accepted on both read ports
     - 0
   * - 0x038
     - ``VERDICT_HITS``
     - RO
     - verdicts with ``hit`` = 1
     - 0
   * - 0x03C
     - ``STALE_RETURNS``
     - RO
     - [15:0] stale read returns, [31:16] stale fetch returns
     - 0

- ``tag_reuse`` is set when a read is accepted with a tag that is already pending, or when both read ports present one tag in one cycle. A tag is pending from the acceptance of its read until a read return with that tag arrives on any ``rrN``. A read presented in the cycle of the return that ends its tag's pending state does not reuse the tag.
- An error whose cause is presented within 6 cycles before the write handshake of a clear of ``ERROR`` may be cleared by it or stay set. A later one always sets its bit.
- Status and counters are exact once traffic has stopped for 16 cycles. While traffic runs, ``LANE_STATUS`` can read up to 4 below the lines accepted on the lane and not yet completed, since a landing FIFO counts a line from its port register to its pop, and ``PART_STATUS.lines`` up to 7 below the lines of partition N completed and not yet on ``drN``, since it counts a line from the end of P0 to its drain pick.
