Floorplan of Kapuas-WB
======================

Both levels are placed by Tcl hooks that find their objects by query: pins by port name patterns in bit order, macros and partitions by master name. The outlines below come from the first synthesis of the RTL with ``LINES`` = 64.

Partition
---------

Size
~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells at synthesis
     - 28,841 at the first synthesis (estimate 24,000), of them 2,010 buffers from ABC, and 30,558 in partition run 16
   * - Flops
     - 6,985, all swapped for SDFH scan flops
   * - Standard cell area
     - 4,385 um2 at synthesis, 4,894 um2 with scan flops (SDFHx1 is 0.073 um2 larger than DFFHQNx1)
   * - Macros
     - 5 x 8.36 x 28 um = 1,170 um2
   * - Core
     - 80.46 x 134.73 um = 10,840 um2 (1,490 sites by 499 rows)
   * - Starting utilization
     - (4,894 + 1,170) / 10,840 = 56%
   * - Die
     - 82.62 x 136.89 um, a 1.08 um ring around the core


The first estimate of 72 x 120 um was made at 24,000 cells. Its shape was kept (height about 1.67 times the width), and the core was sized for 56% at the synthesized area. The height must also hold the west macro column (84 um) with at least 14 um of rows above and below it, which any height over 112 um does. The first synthesis of the partition gave 36,188 cells and 4,967 um2, which set an outline of 86.4 x 142.56 um; the RTL has since shrunk by a fifth, and the outline was derived again. At RTL freeze (commit 8589959) the synthesized area fills the core to 56.7% at the floorplan, within a point of the target, so the outline stands.

Macros
~~~~~~

The four data macros and the mask and flag macro stand in two columns flush with the west and east core edges: ``u_data0``, ``u_data1`` and ``u_meta`` in the west, ``u_data2`` and ``u_data3`` in the east. Each column is centred in height. The macro pins are on the left edge of the unflipped cell, so the west column is mirrored (``MY``) and the east column is not (``R0``): all pins face the middle. Rows within 2 um of a macro's top and bottom and within 5 um of its sides are cut (``MACRO_ROWS_HALO_Y``, ``MACRO_ROWS_HALO_X``), which keeps cells out of the halo and leaves a free strip in front of the 270 pins of each macro.

Every macro origin lies on a multiple of 0.432 um in x and 2.16 um in y. The pins are 24 nm squares on M4 at the track pitch from the macro's origin, and only there do the M4 tracks (0.048 um from 0.012 um) pass through their centres while the macro stays on the site and row grid. The first routing of the partition, with the macros on the row grid alone, found no path to eleven pins of the west column (``DRT-0255``, with ``DRT-0419`` on each pin). The same rule places the partitions and the landing macros of the top, whose partition pins lie on M3 and M5.

Data flows north to south. Line data enters on the north edge and drains on the south edge, bits 0 to 127 on the west half and 128 to 255 on the east half, which matches the columns.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Pitch on one layer
   * - south
     - ``dr_*``, ``rr_*``, ``vd_*``
     - 581
     - M3, M5 alternating
     - 0.28 um (5.8 M5 or 7.7 M3 tracks)
   * - north
     - ``in_*``, ``rq_*``, status, reset, scan, test, ``clk``
     - 370
     - M3, M5 alternating
     - 0.43 um


On one layer the south edge would need a pin every 0.14 um, under three M5 tracks, which leaves no free track beside each pin for the via down to M4 and makes the edge a wall for north-south routing. Two vertical layers halve that. The clock pin sits at the middle of the north edge, on M5. Drain and return data bits alternate (``rr_data[i]`` beside ``dr_data[i]``), so both run straight down to the top's south port registers.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch
   * - M1, M2
     - rails
     - 0.018 um
     - 0.54 um
   * - M5
     - straps, vertical
     - 0.12 um
     - 5.4 um
   * - M5
     - extra straps over each macro
     - 0.12 um
     - 1.08 um
   * - M6
     - straps, horizontal, supply pins
     - 0.288 um
     - 5.4 um


The macros' supply pins are M4 stripes across their width. The macro grid connects them to its own M5 straps and those to M6. With M5 straps every 2.16 um, the drop along the stripes put the macros at 0.93% (partition run 7) against the partition's 0.8%, and every 1.08 um at 0.63% (estimate on the same placement).

Signals route on M2 to M6.

Top
---

Size
~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 400 x 220 um (1.82 to 1), core 1.08 um inside
   * - Partitions
     - four of 82.62 x 136.89 um in a row, 10 um channels, on a 12 um south band
   * - North band
     - 66 um above the partitions, 19.8 um west and east of the row
   * - Landing macros
     - two groups of five upright macros, 61.8 x 28 um each, centred over the west and east halves of the north band, 6 um below the north edge
   * - Cells at synthesis
     - 33,175 of its own (estimate 13,000), 9,377 flops, 4,960 um2 before scan


The row of partitions is 4 x 82.62 + 3 x 10 = 360.5 um wide and is centred, which leaves a 19.8 um band west and east of it. The height is the south band (12 um), a partition (136.89 um) and the north band, which holds the two groups of landing macros with their halos, the lane and read registers along the north edge, the steering queues below the macros, and the register block at its west end.

The north band was first 44 um (371 x 195 um, 1.90 to 1). Global routing then overflowed by 68,000 gcells, nearly all horizontal, because the partition views blocked M1 to M6 over their whole area and the north band also carries both lanes to all four steering queues. At 56 um (371 x 207 um) the overflow after two rip-up passes fell to 16,500. The partition's abstract now blocks only M1 to M5 over its area and shows its own M6 shapes, so that the top routes over the partitions on M6 (692 gcells left after 25 passes, top run 6). Most of what was left lay in the 20 um strip between the partitions and the macro row, where 200,000 um of horizontal wire (half-perimeter estimate, top run 7) met about 330,000 um of horizontal tracks. The die is now 400 x 220 um, which gives the north band 66 um and adds bands beside the row. Global routing of top run 8 then left 166 gcells after ten passes, against an outline of 420 x 212 um whose passes had not ended by the time the first was done.

Macros
~~~~~~

The landing macros of lane 0 stand in a group centred over the west half of the north band (x 70 to 133 um) and those of lane 1 in a group centred over the east half (x 269 to 331 um). In each group two pairs stand back to back (``R0`` then ``MY``) and the single macro is on the side toward the middle, with 10 um channels, so each channel takes the pins of two macros. Partitions are placed unflipped, so their clock pins face the north band.

Until top run 17 the ten macros stood in one row in the middle of the band (x 138 to 264 um). The macros block M2 and M4, their own straps take much of M6, and the pin channels use the horizontal tracks for the macro pins, so at the row's height almost no horizontal track was left across the middle of the band. Both lanes' line buses and the read steering cross there, and global routing of top run 17 left 1,826 overflow after ten passes, most of it horizontal in the pin channels at the height of the row. With the groups apart, the middle 136 um of the band is free of macros, and top run 19 left 13.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
   * - north
     - lane 0 west, read commands in the middle, lane 1 east
     - M5, M7
   * - south
     - each partition's ``drN_*``, ``rrN_*``, ``vdN_*`` under that partition, ``cp0_*`` and ``cp1_*`` in the channels
     - M5, M7
   * - west
     - ``clk`` at the middle, all others beside the north band (scan, test, reset, AXI4-Lite, ``reg_phase``)
     - M4, M6


Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch
   * - M1, M2
     - rails of the top's own cells
     - 0.018 um
     - 0.54 um
   * - M5
     - straps of the top's own cells, cut around the partitions
     - 0.12 um
     - 2.7 um
   * - M6
     - straps of the top's own cells, cut around the partitions
     - 0.288 um
     - 5.4 um
   * - M5, M6
     - extra straps over each landing macro
     - 0.12, 0.288 um
     - 1.08, 2.7 um
   * - M7
     - straps over everything, joined to the partitions' M6 pins
     - 0.544 um
     - 5.4 um
   * - M8, M9
     - mesh, M9 straps are the supply pins
     - 2.0 um
     - 5 um


Vias from M6 to M7 are placed at a cut pitch of 0.078 um and from M8 to M9 at 0.114 um, since the default arrays break the kit's via spacing rules.

The first grid of the top had M7 straps every 10.8 um and M8 and M9 straps of 1.6 um every 20 um, fed at one point a bump site, and sign-off read a static drop of 10.5% at the landing macros (top run 8), against the top's 1.2%. The drop of each change was estimated with OpenROAD's solver on the placed and clocked database of top run 8, with sign-off's instance powers and layer resistances, and the first grid gave the same 10.46% there. A bump fed over its 16 um pad took the drop to 4.9%. M8 and M9 straps every 5 um, M7 every 5.4 um, M5 every 2.7 um and denser M5 and M6 straps over the landing macros took it to 1.14%, and straps of 2.0 um on M8 and M9 to 1.08%, with the partitions and the landing macros the worst. The estimates of each step are in the IR drop record under runs/.
