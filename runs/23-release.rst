Run 23: release 1.1, make signoff with the release bars from a fresh clone
==========================================================================

A fresh clone of commit ae4d685, with an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--release`` with the default thread counts (12 for the flow and the kit-update ECO, 8 for sign-off, 7 for each configuration when the two run side by side) from 20:37 on 2026-12-27 to 00:58 on 2026-12-28, 4 h 21 min in all. It built the first closure from synthesis to GDS, ran the closure check on it, ran the kit-update ECO on it with the routing check and repair at its end, and ran both configurations' own checks and sign-off side by side, both sign-off runs with the release bars against the figures that runs 18 and 21 recorded in runs/signoff.csv. Then ``make handoff``'s two parts (``make handoff-variant`` for ``base`` and for ``kit_eco``, the commands that ``make handoff`` runs in turn) built the hand-off views from this run's databases in the same clone.

Verdicts
--------

::

   SIGNOFF PASS dsd2pcm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: every part passed on base
   SIGNOFF PASS dsd2pcm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: every part passed on kit_eco
   signoff: every part passed on base and kit_eco

Both report.json files hold ``"release": true``. ``lock`` and ``record`` passed in both: every recorded figure was measured again and lies within the record's tolerance (each is equal to the recorded value, the ECO's cell area 12,812.5 against 12,812.5 um2 to the rounding). Every own check of both configurations passed: utilization (56.0% and 56.2%), SLVT share (17.89% and 17.87%), the port registers by their pins, the clock report at SS, TT and FF, the scan shift simulation of all 16 chains (0 mismatches), the four-state simulation of the RTL and of each final netlist (0 control outputs unknown after each reset; ``scan_out`` is not judged, as the README lists), the census (1,308 banned cells in the first closure against its 8% limit, 0 in the ECO) and the ECO's list of changed instances (2,864 of 91,867, 3.12%, none moved).

The first closure and its global route
--------------------------------------

Synthesis to global route took 34 minutes. The global route had no overflow on any layer (17.62% of the routing resource used, 797,909 um; the flow's global routing stops on overflow), and the flow's repair there ended with setup at +45.2 ps at SS on its estimate. ``make signoff`` does not stop between global and detailed routing, so the decision to route this layout was taken on run 16's trial 2 at its global route. This run's global-route database is byte for byte that one (same MD5 of ``5_1_grt.odb``), and the layout check ``port_registers`` run on it after the fact, in a session of its own at SS with parasitics from the global routes, gives the figures that run 16 judged::

   info 133 port registers of 133 ports, 4.3 .. 15.3 um from their pins, median 9.3 um
   info 132 hold buffers between the stream pins and their registers
   info ingress inputs to registers          worst slack    49.4 ps
   info ingress register to s_axis_tready    worst slack   164.6 ps
   info egress registers to outputs          worst slack   300.5 ps
   info m_axis_tready to registers           worst slack    61.9 ps

The ingress slack at global route is above run 10's +38.5 ps at the same stage. Detailed routing took 53 minutes at 12 threads (40.4 GB peak) and ended with no violation; the GDS was written at 22:10, 1 h 33 min after the start. The final database is byte for byte that of run 16 too (same MD5 of ``6_final.odb``), and the closure check (``--only slack,electrical``, 22:10 to 22:14) passed, so ``make signoff`` ran no closure ECO.

The kit-update ECO
------------------

``make kit-eco`` on the first closure, 22:14 to 00:11::

   kit_eco: signed-off layout at the raised capacitance
   worst slack max 36.0
   worst slack min 5.1
   kit_eco: 1308 gates split in two, 0 cells swapped for their twins
   [INFO RSZ-0038] Inserted 15 buffers in 9 nets.
   kit_eco: after slew repair, 6103 nets on the global route, the rest extracted
   worst slack max -62.8
   [INFO RSZ-0051] Resized 16 instances: 2 up, 0 up match, 0 down, 14 VT
   hold repair: 11305 scan hops on one clock leaf, 2499 across leaves or from a port
   [INFO RSZ-0046] Found 222 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 89 hold buffers.
   kit_eco: after repair, nets that repair changed on the global route, the rest as before
   worst slack max 28.7
   worst slack min 10.4
   kit_eco: 2864 instances new, resized or moved
   kit_eco: 6567 nets changed, 87542 nets given back their signed-off global routes
   kit_eco: detailed routing took 68 min, 0 violations left
   SIGNOFF FAIL dsd2pcm_eco (not signed off): 0 passed; failed: routing; ...
   routing_nets: g_lane\[2\].u_lane/net9683 (Corner Spacing/M3)
   routing_nets: g_lane\[2\].u_lane/net9686 (Corner Spacing/M3)
   route_repair: routing took 0 min, 0 violations left by the router's count
   SIGNOFF PARTIAL dsd2pcm_eco (not signed off): 1 passed; ...
   route_fix: no routing violation

Every step gave the figures of run 20, and sign-off's routing check found the same M3 corner spacing between the same two nets of lane 2 as in run 21. The stage repaired it by itself, with no step by hand: the two nets routed again with every other wire held, the finish and GDS again, and the second routing check passed. This is the first run of ``make kit-eco`` whole, from the split to the repaired GDS. Detailed routing of the 94,109 signal nets took 7 passes (30,876, 3,923, 2,409, 65, 2, 2 and 0 violations) and 65 minutes by the router's own count at 12 threads, with a 43.5 GB peak and nothing else running beside it. Run 20's took 51 minutes by the same count on the same passes; the cause of the difference was not looked into.

Before and after
----------------

Release 1.0 is run 15 (figures equal to runs 10 and 14); release 1.1 is this run. Layout-check figures are at SS from the own checks on each final database; slack, slew and skew are sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - First closure, 1.0
     - First closure, 1.1
     - Kit-update ECO, 1.0
     - Kit-update ECO, 1.1
   * - Port registers from their pins (133 ports)
     - 24.6 to 127.2 um, median 45.1 (all over 20 um)
     - 4.3 to 15.3 um, median 9.3
     - 24.6 to 127.2 um, median 45.1
     - 4.3 to 15.3 um, median 9.3
   * - Ingress inputs to registers, setup
     - +45.5 ps
     - +56.8 ps
     - +24.6 ps
     - +25.7 ps
   * - Register to ``s_axis_tready``, setup
     - +87.5 ps
     - +164.8 ps
     - not measured
     - +165.0 ps
   * - Egress registers to outputs, setup
     - +295.9 ps
     - +317.4 ps
     - not measured
     - +317.7 ps
   * - ``m_axis_tready`` to registers
     - 386.7 of 472 ps
     - 378.2 of 472 ps
     - not measured
     - 418.3 of 472 ps
   * - Hold buffers between stream pins and registers
     - 62
     - 132
     - not measured
     - 164
   * - Whole block, setup at SS and hold at FF
     - +45.5 ps, +6.9 ps
     - +52.8 ps, +4.7 ps
     - +24.6 ps, +4.1 ps
     - +25.7 ps, +10.5 ps
   * - ECO hold buffers
     -
     -
     - none (one 5 ps margin)
     - 89 (the flow's margins by class)
   * - ECO worst slew at SS
     -
     -
     - 309.8 ps
     - 256.9 ps
   * - Nets routed again by the ECO (sign-off's count)
     -
     -
     - 53,922
     - 48,216; 46,606 of 94,109 keep every shape
   * - Changed standard cells
     -
     -
     - 2,635 (2.89%), one moved
     - 2,864 (3.12%), none moved
   * - ``clk`` at the registers, SS
     - 322.3 to 388.4 ps, skew 66.1 ps
     - 342.1 to 433.9 ps, skew 91.8 ps
     - 329.6 to 396.5 ps, skew 67.0 ps
     - 351.5 to 439.7 ps, skew 88.2 ps
   * - Port skew of ``clk``, SS (sign-off)
     - 28.4 ps
     - 19.9 ps
     - not recorded here
     - 19.3 ps
   * - Power, IR drop VSS and VDD (estimates)
     - 80.15 mW, 1.46%, 1.02%
     - 80.54 mW, 1.46%, 1.02%
     - 80.61 mW, 1.46%, 1.02%
     - 81.03 mW, 1.47%, 1.03%

The first closure's worst setup path is inside the block (``u_table_store/select_read[2]`` into ``g_lane[0].u_lane/entry_r[1][14]``) and its worst hold path the window store's staging data into the write data of window SRAM 2, whose hold the typical-only SRAM view sets (an estimate). The ECO's worst setup path is ``s_axis_tdata[57]`` into its port register, its worst hold a scan hop in the sequencer, and its worst slew ``g_lane[2].u_lane/_12012_/B``. At TT ``clk`` reaches the registers at 257.4 to 321.8 ps in the first closure and 262.9 to 325.6 ps in the ECO, at FF at 207.7 to 264.5 ps and 211.5 to 272.9 ps.

Pin-to-register distances by port, the same in both configurations (the ECO moved no cell), from the pin's centre to the register's data pin:

.. list-table::
   :header-rows: 1

   * - Ports
     - Distance
     - Hold buffers, first closure / ECO
   * - ``s_axis_tdata[63:0]``
     - 4.3 to 15.3 um, median 9.6
     - 128 / 160
   * - ``s_axis_tvalid``, ``s_axis_tlast``
     - 13.9 um each
     - 2 / 2 each
   * - ``s_axis_tready``
     - 10.7 um
     - 0
   * - ``m_axis_tdata[63:0]``
     - 4.4 to 13.6 um, median 9.0
     - 0
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - 6.0 um, 4.6 um
     - 0

Hand-off
--------

``make handoff-variant HANDOFF_VARIANT=base`` ran from 23:44 to 23:59, beside the ECO's routing check, repair and finish (it waited for detailed routing to end, which takes 43.5 GB of the machine's 47 GB), and ``make handoff-variant HANDOFF_VARIANT=kit_eco`` after sign-off, from 00:58 to 01:06. Their checks of the views against each database passed::

   handoff check: 11 views of base complete
   handoff check: 12 views of kit_eco complete

``make handoff`` itself then ran once more in the same clone, from 01:06 to 01:21 beside a CI dry run, emptied each variant's hand-off folder, built both sets of views again from the same databases and passed the same two checks. The views are not committed; ``make handoff`` rebuilds them.

Pictures
--------

``scripts/record_pictures.sh`` on this run's final images gives files byte for byte equal to ``16-port-registers-routing.png`` and ``16-port-registers-congestion.png`` for the first closure and to ``21-eco-record-routing.png`` and ``21-eco-record-congestion.png`` for the ECO, so no new pictures are committed.
