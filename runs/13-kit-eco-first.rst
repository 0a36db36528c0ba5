Run 13: kit-update ECO routed, setup missed at SS
=================================================

After run 12, the ECO removed every signal wire and routed the block again on its legalized placement (``make kit-eco``, 12 threads, 19:07 to 20:27 on 2026-12-26, from run 11's ``base`` database, working copy ahead of commit c6546c0). Repair still ran before routing, on the raised extraction of the signed-off layout that the ECO makes first and reads as SPEF at both corners. Commit c6546c0 replaced that with the repair on the global route described below. The own checks and ``signoff run signoff/dsd2pcm_eco.toml --record`` followed (``make signoff-checks`` on ``kit_eco``, 10 cores).

ECO stage
---------

::

   kit_eco: signed-off layout at the raised capacitance
   worst slack max 40.9
   worst slack min 7.1
   kit_eco: 1308 gates split in two, 0 cells swapped for their twins
   [INFO RSZ-0038] Inserted 7 buffers in 4 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   kit_eco: 2624 instances new, resized or moved
   [INFO DRT-0199]   Number of violations = 31379.     (first pass; run 10: 31265)
   [INFO DRT-0199]   Number of violations = 0.

Detailed routing took 67 minutes at a peak of 42.8 GB.

The ECO's report of the signed-off layout at the raised capacitance (+40.9 ps) reads the flow's constraints with both corners in one session. Run 10's kit-update forecast (+37.7 ps at SS) reads the functional mode at SS alone, as sign-off does.

Own checks
----------

All passed: core utilization 56.0%, SLVT share 18.04% (the share script counts 92,494 cells, leaving out the 7 tie cells), the clock report at the three corners, the scan shift simulation of the ECO netlist (16 chains, 0 mismatches), the four-state simulation, and the census (0 of 92,501 standard-cell instances banned). The list of changed instances gave 1,315 added and 1,309 resized, 2,624 of the signed-off database's 91,186 standard-cell instances (2.88%). The 1,308 split gates keep their names and places and count as resized. 7,745 fill and decap cells were placed again and are not counted.

Sign-off
--------

::

   SIGNOFF FAIL dsd2pcm_eco (not signed off): 27 passed; failed: frozen, slack; not applicable: antenna, rebuilt, levels, faults, record
   FAIL  frozen  listed: 1 frozen.except names that match no change: FILLER_*
   FAIL  slack   setup/func/SS: -0.036795 ns (at least 0), u_core_reset/stage[2]$_DFF_P_/QN to
                 g_lane[3].u_lane/byte_select[0][12]$_SDFFCE_PN0P_/D; 66 of 29299 endpoints miss, by 1.246 ns in all

Every item of ``frozen`` passed (ports, pins, pin order, outline, clock tree, placement: 0 changes; 1,315 cells added, 1,309 resized, 0 moved, 0 removed). Its only failure was the exception for fill cells, which sign-off does not count as changes, so the exception was dropped.

The setup misses all lie on the core reset's buffer tree (``u_core_reset/stage[2]`` through six buffers of fanout 20 to 30 to the synchronous resets of the lanes). The ECO timed the split layout with the extraction of the signed-off one. That extraction fits neither the nets whose inputs moved to new gates nor the block's new routing, and it showed no setup violation, so the repair never touched these paths. The fix is to route the split layout globally and repair on that estimate, which in the first closure read the worst setup slack 0.2 ps above sign-off (+45.7 ps at global route, +45.5 ps signed off, run 10). The setup margin of the ECO's repair is 20 ps.

Other figures of this run, at the raised capacitance: hold +3.9 ps at FF (run 10: +6.9 ps), setup +111.1 ps at TT and +154.8 ps at FF, sign-off's clock latency 334.8 ps and clock skew 62.6 ps at SS (its figures ``clock_latency_ns`` and ``clock_skew_ns``, 328.6 and 61.0 ps in run 10), VSS drop 1.46% and VDD 1.02% at 80.62 mW (estimates, typical-only SRAM views), 0 DRC violations, LVS clean. These figures were recorded by ``--record`` in the working copy and then discarded, since the database is not the one released.
