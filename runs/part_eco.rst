Partition ECO
=============

The ECO stage (``make part-eco``) works on the routed database of partition run 7. It buffers the scan inputs, repairs setup with a 5 ps margin and hold with a 10 ps margin against the flow's extraction at SS and FF, legalizes, routes the changed nets and writes the variant ``eco``. In its own session the repairs take setup from -19.3 to +6.2 ps and close hold.

Every try so far stopped in detailed routing at the same pin::

    [ERROR DRT-1231] Pin u_bank_queues.g_fetch\[9\].be\[22\]$_DFF_P_/D does not have access point

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Cells changed
     - Nets routed anew
     - Stopped
   * - 1
     - first version, hold margin 5 ps, every cell free to move in legalization
     - 16 resized, 1 cloned, 9 hold cells, 4 scan buffers
     - nets of moved cells
     - third pass
   * - 2
     - as 1, and every net of the cells within 2 um of a moved cell
     - as 1
     - 912 nets, plus their neighbours
     - third pass
   * - 3
     - hold margin 10 ps, unchanged cells locked in legalization
     - 125 (104 hold cells)
     - 10,463 wires (cells within 2 um)
     - second pass, 14,813 violations after the first
   * - 4
     - as 3, two sites of padding on delay cells, neighbours within 0.3 um
     - 125
     - 2,194
     - second pass, 9,228 violations after the first, 935 after the second

The flop's neighbour in its row is a hold cell that the ECO adds (``hold7861``, HB4xp67), one site to its west. The padding of try 4 did not move it, since the placer found its first site legal. The flop itself is unchanged. The stage's second routing try of try 4, with the flop's own nets routed anew, was stopped after its first pass, to give the top's detailed routing every core. Until an ECO routes, the partition's setup, hold and port buffer misses stand as partition run 7 left them.

Partition run 8
---------------

On partition run 8 (one setup endpoint 3.4 ps short at sign-off) the stage resized 4 cells and added 7 hold cells, and its session read +6.8 ps setup and +7.2 ps hold before routing. Detailed routing stopped again on pins without access point, each time at a flop that the ECO had not changed, and each try freed the pins that the one before had named:

.. list-table::
   :header-rows: 1

   * - Try
     - Stopped at
     - Violations after each pass
   * - 1
     - ``u_address_table.mask[60][15]`` SE, first pass
     - none finished
   * - 2
     - ``u_address_table.g_entry[39].addr[20]`` SI, third pass
     - 1,612, 511
   * - 3
     - stopped by hand in its first pass, to give the top's detailed routing every core
     - none finished
