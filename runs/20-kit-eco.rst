Run 20: kit-update ECO on the first closure of run 16
=====================================================

``make kit-eco`` ran on 2026-12-27 from 15:44 at 12 threads in the working build, on run 16's signed-off ``base`` database (recorded in run 18), with the ECO of commit 0f46c61: the nets that the ECO leaves alone are timed on the raised extraction of their signed-off wires and get their signed-off global routes back before detailed routing, and hold is repaired with the flow's margins by class.

ECO stage
---------

::

   kit_eco: signed-off layout at the raised capacitance
   worst slack max 36.0
   worst slack min 5.1
   kit_eco: 1308 gates split in two, 0 cells swapped for their twins
   [INFO RSZ-0038] Inserted 15 buffers in 9 nets.
   kit_eco: after slew repair, 6103 nets on the global route, the rest extracted
   worst slack max -62.8
   [INFO RSZ-0094] Found 119 endpoints with setup violations.
   [INFO RSZ-0051] Resized 16 instances: 2 up, 0 up match, 0 down, 14 VT
   hold repair: 11305 scan hops on one clock leaf, 2499 across leaves or from a port
   [INFO RSZ-0046] Found 222 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 89 hold buffers.
   kit_eco: after repair, nets that repair changed on the global route, the rest as before
   worst slack max 28.7
   worst slack min 10.4
   kit_eco: after legalization, every net on the global route
   worst slack max 6.0
   worst slack min 5.6
   kit_eco: 2864 instances new, resized or moved
   kit_eco: 6567 nets changed, 87542 nets given back their signed-off global routes
   kit_eco: detailed routing took 54 min, 0 violations left

The legalizer placed the 1,308 split gates without a failure. The split layout missed setup by 62.8 ps at 119 endpoints, as in runs 13 and 14 behind the core reset's buffer tree, and setup repair cleared them with 16 cells resized (14 only in threshold flavour). The flow's hold classes found 222 endpoints under their margins, where run 14's single 5 ps margin found none, and put 89 hold buffers on them. The line "every net on the global route" times the untouched nets on a new global route of the whole block, which detailed routing no longer follows, so its +6.0 ps is not the layout's figure; sign-off's is in run 21 (+25.7 ps).

Detailed routing of all 94,109 signal nets, at 12 threads:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Time
   * - pin access
     -
     - 2 min 42 s
   * - 0
     - 30,876
     - 14 min 31 s
   * - 1
     - 3,923
     - 17 min 48 s
   * - 2
     - 2,409
     - 10 min 55 s
   * - 3
     - 65
     - 6 min 8 s
   * - 4 to 6
     - 2, 2, 0
     - 1 min 49 s

51 min 16 s of routing passes at 44.4 GB peak, 641,391 um of wire and 972,986 vias; run 14's took 10 passes and 65.5 minutes at 42.2 GB. The antenna check found no violation.

Against the signed-off database (``make kit-eco-changes``)::

   changes: added                 1544
   changes: resized               1320
   changes: 2864 of 91867 standard-cell instances changed (3.12%), limit 10%
   changes: 47503 of 94109 signal nets with wires that differ from the signed-off ones (45959 changed, 1544 new), 46606 with the same wires, 0 removed

No cell of the signed-off database moved, so the frozen table of the ECO's sign-off no longer names an exception (run 14's ``place11889`` belongs to release 1.0's first closure). Nearly half the nets keep their signed-off wires to the last coordinate. Sign-off's own count of nets routed again is 48,216 here (run 21), against 53,922 in run 14.

What went wrong in the run
--------------------------

A comment in ``eco/kit_eco.tcl`` was corrected while the run was in detailed routing. OpenROAD reads its script a line at a time (``sta::include_file``), so after the first detailed route had written ``5_route.odb`` (16:48) it went on reading the edited file at the old offset and started the routing call a second time. That second route was stopped, and the flow's finishing steps (``do-finish do-gds`` with the ECO's settings, as ``make kit-eco`` calls them) were run by hand on the ``5_route.odb`` of the first route, 16:58 to 17:05. The ECO of commit 0f46c61 differs from the script the run read only in that comment. Since the stage was finished by hand, it wrote no content stamp, and ``make kit-eco`` in this build would run it again. The release run builds it from a clean clone.

Rerun on content
----------------

``make kit-eco`` now compares a checksum of its inputs' contents and settings with that of its last complete run. Shown on a copy of the working build, with the ORFS calls replaced by a stub that writes the stage's outputs::

   $ make kit-eco   # first
   FAKE ORFS NUM_CORES=12 run RUN_SCRIPT=eco/kit_eco.tcl RUN_LOG_NAME_ST
   FAKE ORFS NUM_CORES=12 do-finish do-gds
   $ make kit-eco   # again
   kit-eco: kit_eco is up to date with its inputs
   $ touch base/clock_period.txt eco/parasitics.tcl; make kit-eco
   kit-eco: kit_eco is up to date with its inputs
   $ make kit-eco KIT_ECO_SETUP_MARGIN=21
   FAKE ORFS NUM_CORES=12 run RUN_SCRIPT=eco/kit_eco.tcl RUN_LOG_NAME_ST
   FAKE ORFS NUM_CORES=12 do-finish do-gds
   $ make kit-eco   # default margin again
   FAKE ORFS NUM_CORES=12 run RUN_SCRIPT=eco/kit_eco.tcl RUN_LOG_NAME_ST
   FAKE ORFS NUM_CORES=12 do-finish do-gds
   $ echo 910 > base/clock_period.txt; make kit-eco
   FAKE ORFS NUM_CORES=12 run RUN_SCRIPT=eco/kit_eco.tcl RUN_LOG_NAME_ST
   FAKE ORFS NUM_CORES=12 do-finish do-gds
   $ make kit-eco   # again
   kit-eco: kit_eco is up to date with its inputs

With an input missing it stops with ``kit-eco: an input is missing``. The list of nets in ``eco/changes.py`` stops on a malformed line (``changes: bad.tsv:2: expected name, shape count and checksum``, exit 1), tried once on a list with a non-numeric shape count.
