Ordering models
===============

The ordering rules of Kapuas-WB (the Kapuas-WB interface, sections Read commands and hazard verdicts, and Outcome where requests meet) are model-checked with Murphi before the steering, address-table and read-table RTL is relied on. There are two models. The message model follows requests from the adapter through the top and partition to the channel controller and back, one message at a time. The pipeline model follows one partition cycle by cycle, from the hand-over of a line or read to the drain and verdict port registers. Both are small enough to be checked exhaustively by rumur in under a minute each.

``make model`` runs both, outside CI, with the verifiers built under ``build/model``. It needs the Debian package ``rumur`` (``make -C model tools`` installs it). Each verifier is compiled with ``cc -O2 -mcx16`` and runs on at most two threads. The run also sets each known defect listed below in turn and requires the checks to catch it with the expected message, so a check that stops firing is seen at once. A run that times out after 300 s, fails to translate or compile, or ends with an unexpected result fails ``make model``.

Message model
-------------

``model/kwb_messages.m`` holds these parts:

- The adapter sends lines on two lanes (full or partial) and reads on two read ports, to any address, while the bounded counts last.
- The top has one landing FIFO per lane, one read queue per port, and for each partition a queue of request sources (lane 0, lane 1, ``rc0``, ``rc1``) in acceptance order, together with a steering queue. A line enters its steering queue only when it is the oldest line of its partition not yet in the queue. A line or read is handed over only when its source is at the head of its partition's order.
- Partition 0 has slots, one bank queue per bank, a read table, drain credits, verdicts that name the youngest older pending line, the write-after-read mask, fetch and fetch return of a partial line, and retirement on a read return.
- Partition 1 only takes lines. It stands for a partition that is stalled for as long as the checker likes.
- The controller takes the south events of partition 0 (verdicts, fetches and drains) as one sequence in cycle order, keeps DRAM, answers a fetch with the DRAM contents, and sends one credit back as it takes each drain or fetch. After ``hit`` = 0 it reads DRAM at once, and after ``hit`` = 1 it reads once the named slot drains. It returns a read at any time after that DRAM read.

DRAM holds, for each address, the number of lines to it that have been written. A line carries the count of lines to its address accepted up to it, and a read carries the count accepted before it, so data and order are checked with small integers. Every message is checked against the state it arrives in: a verdict for a read that is not in the partition, a return for a read with no table entry, a fetch return for a slot that is not fetching and a drain without a credit are all errors.

Pipeline model
--------------

``model/kwb_pipeline.m`` has one rule, a clock cycle, whose parameters are the inputs of that cycle: a line and a read handed over by the top, the read whose return the partition takes, and a drain credit. The stages follow the Kapuas-WB specification, section Pipeline:

- P0 holds the line and its slot from the free list, and searches the read table. The search leaves out the read that enters R0 in the same cycle and an entry that retires in the same cycle. At the end of P0 the address-table entry is written with its mask and its youngest bit, and the youngest bit of older entries to the address is cleared.
- R0 holds the read, whose read-table entry is written as it enters. Its lookup compares the address table and the line in P0, and names the P0 line when it matches, otherwise the matching entry with the youngest bit. R1 and R2 carry the result to the verdict port register, so a verdict is on ``vdN`` three cycles after R0.
- D0 picks the bank head when its mask is clear, a credit is held and the read hold is not set. As in the RTL, a line can be picked in the cycle after its P0, because its macros are written at the end of P0. The entry and slot are freed at the end of D0, and the drain is on ``drN`` three cycles after D0, through D1, D2 and the port register.
- The read hold is a register, as in the RTL. At the end of a cycle it is set when the read handed over for R0 has the address of the bank head that the bank holds after that cycle's pick and insert. It therefore stops a head to the address of the read in R0 and nothing else.
- The top hands over a line and a read in one cycle only when the line is older.

The controller reads DRAM and allows a read's return by the same rule as in the message model. A return may come from the cycle after the controller's read, one cycle earlier than the read-return port register allows, which only adds cases.

Sizes
-----

The sizes are the smallest at which the requests collide: two slots and two read entries let one line be held by one read while a second read names it, and three lines give two pending lines to one address beside a line to another address or partition. The pipeline model has two drain credits, so that the bank can be picked in two cycles running and a line that a pick moves up to the head meets a read to its address in R0. With one credit a read hold that missed that case passed every check.

.. list-table::
   :header-rows: 1

   * - Item
     - Message model
     - Pipeline model
   * - lines, reads in one run
     - 3 and 2 (4 and 2 in the second run)
     - 3 and 2
   * - addresses
     - two in partition 0, one bank, and one in partition 1 (one and one in the second run)
     - two, one bank
   * - landing FIFO, read queue, steering queue
     - 2, 1 and 2 entries
     - not modelled
   * - slots, read-table entries, drain credits
     - 2, 2 and 1
     - 2, 2 and 2

What the models leave out
-------------------------

- Read tags are unique, so reuse of a pending tag (DR-10) and stale returns are not modelled. The testbench covers them.
- The top's order is a queue of sources, not counts, so the wrap of narrow counts (DR-9) cannot arise in the model.
- The message model has no cycles. Requests of one cycle appear in one of the orders the checker picks, and same-cycle cases are left to the pipeline model.
- Partition 1 takes no reads, and completions, lane credits, AXI4-Lite and resets are outside both models.
- The pipeline model has full lines only, so no fetch, no fetch that the read hold lets pass, no fetch-return stall of ingress and no ``in_ready`` timing. It has one bank, so the round-robin pick is not exercised. ``in_ready`` and ``rq_ready`` are reduced to a free slot or entry in the cycle of the hand-over.
- The pipeline model takes the registered head-ready bit as the current state of the bank head, and computes the youngest match in R0 rather than from the R1 match vector. The RTL compares the addresses one cycle before R0 and registers the result, and a slot written from P0 in that cycle takes the compare of the P0 line. The RTL must give the same result. The youngest bits do not change between R0 and R1 for any line older than the read.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Message model
     - Pipeline model
   * - data: the controller's DRAM read holds every line older than the read and no younger one
     - after each verdict or named drain
     - after each verdict or named drain
   * - order: lines to one address drain in acceptance order, verdicts come in acceptance order
     - yes
     - yes
   * - a partial line merges the DRAM contents written by every older line
     - yes
     - not modelled
   * - ``hit`` is 1 exactly when an older line to the address has not drained before the verdict's cycle, and names the youngest
     - by the data property
     - directly
   * - no older line to the read's address, and no line in the named slot, drains in the verdict's cycle
     - not modelled
     - yes
   * - write-after-read: a line never drains before the return of an older read to its address
     - by the data property
     - directly
   * - every write-after-read bit names a pending older read to the line's address (DR-4)
     - not modelled
     - invariant
   * - no deadlock
     - no stuck state but the finished one
     - from every state all requests can complete (liveness)

Every rule of the message model moves a request on, so every run ends. A run that ends anywhere but in the finished state is reported as stuck, which is the deadlock check there. The pipeline model always has an enabled cycle, so its check is a liveness property (from every state a state with nothing pending can be reached, with a controller that always sends credits and returns in the end). Covers in both models show that the collisions listed here are reached, and a cover that is never reached fails the run.

Results
-------

Times are for the verifier alone, on two threads, over four runs of ``make model`` for the message model and five runs of its verifier for the pipeline model.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - message model
     - 3,313,760
     - 35 to 42 s
     - no error
   * - message model, one address in partition 0, four lines
     - 2,482,994
     - 25 to 28 s
     - no error
   * - pipeline model
     - 71,065
     - 4 to 5 s
     - no error

The whole target, with translation and compilation of thirteen verifiers, takes three to four minutes. The design passes in both models. Every defect below, set back into the model, is caught.

Findings
--------

Cycle 1 in a pipeline trace is the first cycle in which a request is in P0 or R0. A and B are addresses in one bank, and the traces are the shortest that rumur finds on one thread.

.. list-table::
   :header-rows: 1
   :widths: 8 16 30 24 22

   * - Id
     - Defect set
     - Trace
     - Rule
     - Testbench case
   * - OM-1 (DR-1)
     - ``FAULT_LANE_ORDER``
     - Lane 0 accepts W0 to A, then lane 1 accepts W1 to A. W1 enters the steering queue, is handed over and drains while W0 is still in its landing FIFO. DRAM ends with W0's data.
     - A line enters its partition's steering queue only after every older line to that partition, from either lane.
     - Lane 0 is held behind lines to a partition with ``drain_enable`` = 0 when it accepts W0 to A, and lane 1 accepts W1 to A one cycle later. W0 drains first.
   * - OM-2 (DR-2)
     - ``FAULT_READ_COUNT``
     - Lane 0 accepts J to A, ``rc0`` accepts R to A, and lane 0 accepts K to partition 1. K is handed over while J waits in its steering queue, lane 0's count reaches R's, and R is handed over before J. R gets ``hit`` = 0 and the controller reads DRAM without J.
     - A read leaves the top only at the head of its partition's order. Counts per lane are not enough.
     - Partition 0 does not take lines (fetch returns or a full slot store) while J to A waits, then a line of the same lane to partition 1, then a read to A. Expect ``hit`` = 1 naming J.
   * - OM-3 (R2-1)
     - ``FAULT_OLDEST_SLOT``
     - W0 and W1 to A are pending when R to A is handed over. The verdict names W0, and the controller reads after W0 drains and misses W1.
     - The verdict names the youngest older pending line, as the interface states.
     - Two lines to one address held by withheld credits, then a read. Expect ``hit`` = 1 with the second line's slot, and check the data read after that drain.
   * - OM-4 (DR-3)
     - ``FAULT_ALLOCATE_AT_R2``
     - W0 and R0 to A are in P0 and R0 in cycle 1. W1 to A is in P0 in cycle 2 while R0 is in R1 and not yet in the table, so W1's mask stays clear. W1 drains in cycle 6, before R0's return.
     - The read-table entry is written as the read enters R0, and a P0 line searches every entry but the two left out.
     - A read and then a line to one address at offsets of 1 to 4 cycles, with the return delayed. The line does not drain before the return.
   * - OM-5 (DR-4)
     - ``FAULT_NO_RETIRE_BYPASS``
     - R0 to B is in R0 in cycle 1 and W0 to A drains from slot 0. W2 to B is in P0 in cycle 5, the cycle in which R0's return retires entry 0. W2 is written into slot 0 with bit 0 set at the edge that frees entry 0, and only a later read that takes entry 0 and returns would clear it.
     - A P0 line's search leaves out an entry that retires in the same cycle.
     - A read return at each offset from 2 cycles before to 2 cycles after a line to its address enters the partition, then a further read to the address. Every line drains and every verdict arrives.
   * - OM-6 (R2-2)
     - ``FAULT_SEARCH_NEW_READ``
     - W0 and R0 to A are handed over in cycle 1, W0 older. W0's search takes R0's new entry, and R0's lookup names W0 in P0. W0 waits for R0's return and the controller waits for W0. The invariant fails in cycle 2, and with its age clause off (``CHECK_BIT_AGE`` = 0) the liveness check reports the deadlock.
     - A P0 line's search leaves out the read that enters R0 in the same cycle.
     - ``ing0`` and ``rc0`` to one address in the same cycle on an idle block. Expect ``hit`` = 1 naming the line, the line drains without the read's return, and the return follows.
   * - OM-7
     - ``FAULT_READ_FIRST``
     - R0 and W0 to A are handed over in cycle 1 with R0 older. R0's lookup counts W0 in P0, and its verdict in cycle 4 names W0's slot.
     - The top hands over a line and a read in one cycle only when the line is older. An older read goes first and the line one cycle later.
     - ``rc0`` to A presented one cycle before ``ing0`` to A. Expect ``hit`` = 0, and the line does not drain before the read's return.
   * - OM-8
     - ``FAULT_NO_READ_HOLD``
     - W0 and R0 to A in cycle 1, W1 and R1 to A in cycle 2. W0 entered the empty bank as its head and is picked in cycle 2 while R1 is in R0, and W0 drains in cycle 5, the cycle of R1's verdict. With W1 sent to B instead, R1's verdict names W0 itself, whose drain the controller then never sees after the verdict (run by hand with the wider assertion off).
     - No line to a read's address appears on ``drN`` in the cycle of the read's verdict. A bank head to the address of the read in R0 is not picked for a drain.
     - Bench assertion on every verdict: no drain to its address in that cycle, and ``hit`` equals the bench's count of older lines not drained before that cycle. Stimulus: a read to an address whose line is at its bank head with credits, at offsets of 0 to 4 cycles.
   * - OM-9
     - ``FAULT_DRAIN_STAGE``
     - W0 and R0 to A in cycle 1, W1 to A in cycle 2. W0 is picked in cycle 2 and R1 to A is in R0 in cycle 3, so R1 does not count W0, yet with a fourth drain register W0 drains in cycle 6, the verdict's cycle.
     - A drain reaches ``drN`` exactly as many cycles after D0 (3) as a verdict reaches ``vdN`` after R0. A stage added to one path must be added to the other.
     - As OM-8.

Decisions
---------

Writing the models fixed the following points. They are rules for the interface and for the controller that the testbench models.

- Verdicts and drains of one partition are one sequence. The controller must take ``vdN`` and ``drN`` in cycle order, because "the named slot drains after the verdict" means nothing otherwise.
- Slot numbers are reused. The controller's wait ends at the first drain of the named slot after the verdict's cycle. The pipeline model reaches a slot that is reused while its earlier line drains, and finds that the earlier line has always drained before the verdict's cycle.
- Drain credits do not wait on reads. The models' controller sends a credit back as it takes each drain or fetch. A controller that held credits until a read was served could deadlock against a verdict that names an undrained line. This is an assumption of both models and is not checked as a defect.
- A partial line may fetch while an older read to its address is pending. The fetch returns DRAM as the older lines left it, and the message model checks the merge.
- With no line to the read's address on ``drN`` in the verdict's cycle (OM-8), the two statements of the interface about the verdict's cycle cannot disagree. The interface should state this rule in its section Read commands and hazard verdicts.
