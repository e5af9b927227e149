# Floorplan of Kapuas-WB

Both levels are placed by Tcl hooks that find their objects by query: pins by port name patterns in bit order, macros and partitions by master name. The outlines below come from the first synthesis of the RTL with `LINES` = 64.

## Partition

### Size

| Item | Value |
|---|---|
| Cells at synthesis | 28,841 (estimate 24,000), of them 2,010 buffers from ABC |
| Flops | 6,985, all swapped for SDFH scan flops |
| Standard cell area | 4,385 um2 at synthesis, 4,894 um2 with scan flops (SDFHx1 is 0.073 um2 larger than DFFHQNx1) |
| Macros | 5 x 8.36 x 28 um = 1,170 um2 |
| Core | 80.46 x 134.73 um = 10,840 um2 (1,490 sites by 499 rows) |
| Starting utilization | (4,894 + 1,170) / 10,840 = 56% |
| Die | 82.62 x 136.89 um, a 1.08 um ring around the core |

The plan's 72 x 120 um outline was an estimate at 24,000 cells. We kept its shape (height about 1.67 times the width) and sized the core for 56% at the synthesized area. The height must also hold the west macro column (84 um) with at least 14 um of rows above and below it, which any height over 112 um does. The first synthesis of the partition gave 36,188 cells and 4,967 um2, which set an outline of 86.4 x 142.56 um; the RTL has since shrunk by a fifth, and the outline was derived again. It must be derived again at RTL freeze.

### Macros

The four data macros and the mask and flag macro stand in two columns flush with the west and east core edges: `u_data0`, `u_data1` and `u_meta` in the west, `u_data2` and `u_data3` in the east. Each column is centred in height and its macros abut, so no row is cut into a sliver beside them. The macro pins are on the left edge of the unflipped cell, so the west column is mirrored (`MY`) and the east column is not (`R0`): all pins face the middle. Rows within 2 um of a macro are cut (`MACRO_ROWS_HALO_X`, `_Y`), which keeps cells out of the halo.

Data flows north to south. Line data enters on the north edge and drains on the south edge, bits 0 to 127 on the west half and 128 to 255 on the east half, which matches the columns.

### Pins

| Edge | Ports | Pins | Layers | Pitch on one layer |
|---|---|---|---|---|
| south | `dr_*`, `rr_*`, `vd_*` | 581 | M3, M5 alternating | 0.28 um (5.8 M5 or 7.7 M3 tracks) |
| north | `in_*`, `rq_*`, status, reset, scan, test, `clk` | 370 | M3, M5 alternating | 0.43 um |

On one layer the south edge would need a pin every 0.14 um, under three M5 tracks, which leaves no free track beside each pin for the via down to M4 and makes the edge a wall for north-south routing. Two vertical layers halve that. The clock pin sits at the middle of the north edge, on M5. Drain and return data bits alternate (`rr_data[i]` beside `dr_data[i]`), so both run straight down to the top's south port registers.

### Power grid

| Layer | Use | Width | Pitch |
|---|---|---|---|
| M1, M2 | rails | 0.018 um | 0.54 um |
| M5 | straps, vertical | 0.12 um | 5.4 um |
| M5 | extra straps over each macro | 0.12 um | 2.16 um |
| M6 | straps, horizontal, supply pins | 0.288 um | 5.4 um |

The macros' supply pins are M4 stripes across their width. The macro grid connects them to its own M5 straps and those to M6.

Signals route on M2 to M6.

## Top

### Size

| Item | Value |
|---|---|
| Die | 371 x 207 um (1.79 to 1), core 1.08 um inside |
| Partitions | four of 82.62 x 136.89 um in a row, 10 um channels, on a 12 um south band |
| North band | 56 um above the partitions |
| Landing macro row | ten upright macros, 123.9 x 28 um, 6 um below the north edge |
| Cells at synthesis | 31,436 of its own (estimate 13,000), 9,325 flops, 4,790 um2 before scan |

The row of partitions is 4 x 82.62 + 3 x 10 = 360.5 um wide and is centred. The height is the south band (12 um), a partition (136.89 um) and the north band, which holds the macro row with its halos, the lane and read registers along the north edge, the steering queues below the row, and the register block at its west end.

The north band was first 44 um (371 x 195 um, 1.90 to 1). Global routing then overflowed by 68,000 gcells, nearly all horizontal. The partition views block M1 to M6 over their whole area, so every horizontal route must stay in the bands and channels, and the north band also carries both lanes to all four steering queues. At 56 um the overflow after two rip-up passes fell to 16,500. The outline is now further from 2:1, and the top is not yet routable: see the placement note.

### Macros

The landing macros of lane 0 stand in the west half of the row and those of lane 1 in the east half. They stand in back-to-back pairs (`R0` then `MY`), with 10 um channels between pairs, so each channel takes the pins of two macros. Partitions are placed unflipped, so their clock pins face the north band.

### Pins

| Edge | Ports | Layers |
|---|---|---|
| north | lane 0 west, read commands in the middle, lane 1 east | M5, M7 |
| south | each partition's `drN_*`, `rrN_*`, `vdN_*` under that partition, `cp0_*` and `cp1_*` in the channels | M5, M7 |
| west | `clk` at the middle, all others beside the north band (scan, test, reset, AXI4-Lite, `reg_phase`) | M4, M6 |

### Power grid

| Layer | Use | Width | Pitch |
|---|---|---|---|
| M1, M2 | rails of the top's own cells | 0.018 um | 0.54 um |
| M5, M6 | straps of the top's own cells, cut around the partitions | 0.12, 0.288 um | 5.4 um |
| M7 | straps over everything, joined to the partitions' M6 pins | 0.544 um | 10.8 um |
| M8, M9 | mesh, M9 straps are the supply pins | 1.6 um | 20 um |

Vias from M6 to M7 are placed at a cut pitch of 0.078 um and from M8 to M9 at 0.114 um, since the default arrays break the kit's via spacing rules.
