Run 12: kit-update ECO with incremental routing (stopped)
==========================================================

The first run of the kit-update ECO (``make kit-eco``, 2026-12-26, 12 threads, from the working copy ahead of commit c6546c0) started from run 11's signed-off ``base`` database, whose routed database is identical to run 10's. It kept the wires of every net that the ECO left alone, removed the wires of the nets whose pins changed or moved, and called ``global_route -start_incremental`` before the edits and ``global_route -end_incremental`` after them, as the incremental flow of OpenROAD describes.

Everything up to routing went as planned::

   kit_eco: signed-off layout at the raised capacitance
   worst slack max 40.9
   worst slack min 7.1
   kit_eco: 1308 gates split in two, 0 cells swapped for their twins
   [INFO RSZ-0034] Found 5 slew violations.
   [INFO RSZ-0038] Inserted 7 buffers in 4 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   kit_eco: 6117 nets to route again

The legalizer placed the 1,315 new cells and the one resized cell, moving them by 11.0 um at most. The detailed router then assigned tracks to every net of the block (399,880 vertical and 285,880 horizontal wires, as in a full route) while the kept wires stayed in place, and its first pass reported 1,063,980 violations at 30% and 2,328,371 at 80%, at 45 GB. Run 10's first pass had 16,557 at 80%. We stopped the run after 17 minutes of detailed routing.

Cause and fix
-------------

The incremental global route handed the router guides for every net, not only for the 6,117 it had to route again, and the router routed all of them over the kept wires. The ECO now removes every signal wire after legalization, routes the whole block globally and then in detail, on the placement that the ECO left. This costs about an hour of routing, against the 15 to 20 minutes that an incremental route could take, and it is the same routing that the flow does. The wiring of the untouched nets therefore changes too. Their cells and pins stay where they were.

Not tried: an incremental route with the guides of the untouched nets removed before detailed routing.
