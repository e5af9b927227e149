Kapuas-WB release 1.0
=====================

Release 1.0 is built from the best routed databases of this build: the partition of partition run 13 after its ECO stage, and the top of top run 25 after its fourth ECO, with the RTL of commit 1f8c91c. **It is not signed off.** The partition passes every sign-off check (SIGNOFF PASS). The top's sign-off ends SIGNOFF OPEN, with setup, slew and clock-pin slew open, so the release run (``signoff run --release``), which allows nothing open, was run on the partition only, where it passed (SIGNOFF PASS, 29 passed). The top's last sign-off reads SIGNOFF OPEN: 26 passed, with slack, clocks, electrical and the record open.

Contents
--------

``make -f flow/flow.mk handoff KWB_VARIANT=eco`` writes the hand-off into ``build/flow/handoff``:

.. list-table::
   :header-rows: 1

   * - View
     - ``kwb_part``
     - ``kwb_top``
   * - GDS
     - ``kwb_part.gds``
     - ``kwb_top_assembled.gds``, with the four partitions and the 30 macros
   * - LEF
     - ``kwb_part.lef``
     - ``kwb_top.lef``
   * - Liberty
     - SS, TT and FF
     - SS, TT and FF
   * - netlist and SPEF
     - ``kwb_part.v``, ``kwb_part.spef``
     - ``kwb_top.v``, ``kwb_top.spef``
   * - SDC
     - ``func`` and ``shift``, stand-alone
     - ``func`` and ``shift``, stand-alone

The hand-off checks ran on these views: the GDS completeness check on both levels and the stand-alone SDC against the project's SDC. The integration notes give the clock, reset, scan, supply and budget figures, and the clock insertion delay report (``runs/insertion_delay.rst``) gives the clock arrivals by instance and macro group at SS, TT and FF.

Views and corners
-----------------

The Liberty views are written one corner a session, from an SDC without drivers. SS, TT and FF are the kit's slow, typical and fast corners. The macros have a typical view only, derated by 10% in both directions, so every path through a macro, and the power and IR drop of the macros, are estimates.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Best figure
     - Cause
   * - top setup at SS
     - -28.2 ps at 10 endpoints (read steering ``entry_valid_q`` to ``owed_q``)
     - the read steering's 18-stage paths, on nets that the ECO stage routed anew
   * - top slew at SS
     - 39 pins over 320 ps, worst 450 ps
     - small repeaters that the ECO's slew repair sized on estimated wires
   * - top clock-pin slew at TT
     - 63.8 ps at 2 pins against 60 ps
     - a gated leaf net of the read steering
   * - partition clock pin ``u_part0`` (own clock report)
     - 216.4 ps against 230 ± 10 ps at SS, within the 25 ps that the requirements allow
     - the trunk is built on the estimate, and routing takes 7 to 15 ps off it
   * - flat timing (own check)
     - setup -93.6 ps at SS inside partition 0, hold -2.2 ps at SS at the top's drain data registers of partition 2
     - not found; sign-off, which times the partitions through their views, does not show either

Known weaknesses
----------------

- Partition mutant 17 survives every bench run and is proved unobservable at the bank queues' outputs (``make proof``), under an assumption about the steering queue's handshake that was read in the RTL and not proved.
- No row of the design review is open. The rows name the tests and runs that cover them.
- Top run 25 was routed on the views of partition run 11. Its ECO moved it to the final partition abstract and cut the top's M6 supply stripes where the partition's ECO had put wires under them. A top built from its floorplan on the final views was not run.
- The ECO stage routes anew the input nets of every flop within 5 um of a changed cell, which perturbs slew and setup on the top.

Not run
-------

- ``make signoff`` from a clean checkout was not run whole in this build. The figures come from the runs named in the README and the closure record.
- The release run on the top, which must fail while items are open.
- Gate-level simulation with the back-annotated delays.
