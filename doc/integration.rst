Kapuas-WB integration notes
===========================

Kapuas-WB is handed to chip integration as one hard block, ``kwb_top``, 400 x 220 um, with the four partitions and the 14 landing macros inside it. These notes give what the chip needs to place, supply, clock and time it. The ports and their protocols are in the interface note, and the port budgets and clock window in the specification.

Views
-----

``make handoff`` collects the views of both levels from the last routed run under ``build/flow/handoff``, one folder a level.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``6_final.gds``
     - layout; the top's includes the partition's layout
   * - ``kwb_top.lef``, ``kwb_part.lef``
     - abstract; the top's blocks every layer it uses over its area
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing views for SS, TT and FF, each written in a session with that corner alone, from the ``func`` SDC without driving cells
   * - ``6_final.v``
     - netlist; the top's instantiates ``kwb_part`` and ``fakeregfile_64x64`` as cells
   * - ``6_final.spef``
     - parasitics of the level's own nets, from the flow's extraction
   * - ``func.sdc``, ``shift.sdc``
     - constraints of the two modes

The SDC files read ``/opt/signoff/sdc.tcl``, which sets the port delays against the mean clock arrival at the registers once the tree is built. The block is not signed off yet: the README lists what its last runs missed.

Placement and routing
---------------------

- Pins are on M4 to M7: clock, reset, test and AXI4-Lite on the west edge, ingress lanes and read commands on the north edge, drain, read return, verdict and completion ports on the south edge. The east edge has no pins.
- The block routes signals on M2 to M7 and uses M8 and M9 for its supply mesh only. The chip must not route over it on M8 or M9.
- Every port is registered inside the block next to its pin. Inputs are timed with ``BUFx4_ASAP7_75t_L`` as driver and outputs with 8 fF of load.

Power
-----

- The supply pins are the M9 straps of ``VDD`` and ``VSS``, 2.0 um wide every 5 um, running north to south across the whole die.
- The static drop inside the block was estimated with one bump a rail in each 40 um square of the die, each landing on a 16 um pad over M9 that joins every strap of its rail beneath it. The bump map of the channel pair was not given, so the chip's map must offer at least this: a denser or larger map only lowers the drop.
- The block takes 2% of the supply per rail, 1.2% in the top and 0.8% in each partition. Power at SS is about 290 mW at 0.63 V (top run 8, estimate with 1.5 mW a macro).

Clock
-----

- ``clk`` enters at the middle of the west edge. Its tree is inside the block and is built to reach every core sink between 380 and 480 ps at SS. The timing views count this latency into their arcs.
- In scan shift (``test_mode`` = 1) ``clk`` runs at 100 MHz, and ``scan_en`` selects shift. The 20 chains start at ``scan_in[19:0]`` and end at ``scan_out[19:0]``. Each chain inverts its data at every flop.
- ``rst_n`` and ``axi_aresetn`` are synchronous and active low. Their minimum lengths are given in the interface note.
