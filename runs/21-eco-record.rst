Run 21: sign-off of the kit-update ECO on the first closure of run 16, with its figures recorded
================================================================================================

``make signoff-checks CHECK_VARIANT=kit_eco CHECK_CONFIG=signoff/dsd2pcm_eco.toml CHECK_ARGS="-D start=base" CHECK_EXTRA=kit-eco-changes CENSUS_LIMIT_PCT=0 KIT_ECO_FROM=base SIGNOFF_FLAGS=--record SIGNOFF_CORES=8``, as ``make signoff`` calls it for the ECO, ran twice on 2026-12-27 on run 20's database.

First attempt (commit 0f46c61, 17:06 to 17:36)
----------------------------------------------

Every own check passed, and sign-off failed two items on one spot::

   FAIL  routing      5 of 6 items passed, 1280 s
           fail rules/Corner_Spacing/M3: 1 in .../violations.txt: g_lane[2].u_lane/net9683 and g_lane[2].u_lane/net9686 at 116.235 84.069 um
   FAIL  drc          3 of 4 items passed, 1300 s
           fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (116.23, 84.07) in dsd2pcm; stock blocks have none
   SIGNOFF FAIL dsd2pcm_eco (not signed off): 27 passed; failed: routing, drc; not applicable: antenna, rebuilt, levels, faults, record

The two nets are resizer buffers' nets of lane 2 that the ECO routed again: the end of one M3 wire (x 116.208 to 116.226 um, up to y = 84.060 um) and the end of the other (x 116.244 to 116.262 um, from y = 84.078 um) face each other 18 nm apart in both directions. The router had ended with no violation by its own count. Its own check of the database as written (``drt::check_drc`` on a box around the spot) finds this corner spacing, but on the strip x = 0 to 36 um it reports 90 violations in the ECO's database and 88 in the signed-off first closure, which passes sign-off, so it cannot tell the ECO which nets to repair. Sign-off's report can.

The figures that this failing run wrote to runs/signoff.csv were replaced by the second attempt's.

Repair
------

Commit ca41a34 ends each ECO stage with sign-off's routing check of its final database; ``flow/routing_nets.py`` takes the nets of the failing rule items from its report, and ``flow/route_repair.tcl`` routes them again on the routed database with every other net's wires held as fixed special wiring, after which the stage is finished and checked again. On run 20's database, by the commands that the stage calls (18:42 to 18:52)::

   routing_nets: g_lane\[2\].u_lane/net9683 (Corner Spacing/M3)
   routing_nets: g_lane\[2\].u_lane/net9686 (Corner Spacing/M3)
   route_repair: routing g_lane\[2\].u_lane/net9683 again
   route_repair: routing g_lane\[2\].u_lane/net9686 again
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   route_repair: routing took 0 min, 0 violations left by the router's count

Pin access over the whole block took most of the 3 minutes of the session; then ``do-finish do-gds`` (7 min).

Second attempt (commit ca41a34, 18:52 to 19:23)
-----------------------------------------------

Every own check passed and sign-off passed, with the figures recorded in runs/signoff.csv::

   SIGNOFF PASS dsd2pcm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: every part passed on kit_eco

.. list-table::
   :header-rows: 1

   * - At the raised capacitance
     - Run 14 (release 1.0)
     - Run 21
   * - Setup at SS
     - +24.6 ps (``s_axis_tlast`` into its port register)
     - +25.7 ps (``s_axis_tdata[57]`` into its port register)
   * - Hold at FF
     - +4.1 ps (a scan hop between lanes)
     - +10.5 ps (a scan hop in the sequencer)
   * - Worst slew at SS
     - 309.8 ps (``u_window_store/_1000_/A``)
     - 256.9 ps (``g_lane[2].u_lane/_12012_/B``)
   * - Port registers from their pins
     - 24.6 to 127.2 um (all 133 over)
     - 4.3 to 15.3 um, median 9.3 um
   * - Hold buffers on the stream inputs
     - not measured
     - 164 (first closure of run 18: 132)
   * - ``m_axis_tready`` budget used
     - not measured
     - 418.3 of 472 ps (run 18: 378.2)
   * - Changed standard cells
     - 2,635 (2.89%), one moved
     - 2,864 (3.12%): 1,544 added, 1,320 resized, none moved
   * - Nets whose wires changed
     - 53,922 (sign-off's count)
     - 48,216 (sign-off's count); 47,503 of 94,109 by ``make kit-eco-changes``, whose other 46,606 keep every shape
   * - clk at SS
     - 329.6 to 396.5 ps, skew 67.0 ps
     - 351.5 to 439.7 ps, skew 88.2 ps
   * - Power, IR drop (estimates)
     - 80.61 mW, VSS 1.46%, VDD 1.02%
     - 81.03 mW, VSS 1.47%, VDD 1.03%

The ECO's worst setup path is the ingress, as in run 14: the port registers stand by their pins, but hold repair at the flow's 15 ps functional margin put 32 more hold buffers on the stream inputs than the first closure has, and hold repair keeps only the ECO's 20 ps setup margin. The worst slew is now inside the 20% margin that repair keeps. At TT clk reaches its registers at 262.9 to 325.6 ps and at FF at 211.5 to 272.9 ps. sign-off's routing check took 1,269 s on 8 cores here.

Pictures of the ECO's final database, from the flow's own images: ``21-eco-record-routing.png`` (routing) and ``21-eco-record-congestion.png`` (congestion heat map).

The stage by make
-----------------

After the record, the committed stage (the ``route_fix`` call of ``eco/Makefile.inc`` and ``flow/Makefile.inc``, through ``make --eval``) ran once end to end on a copy of run 20's database before repair, as the variant ``rftest`` (19:52 to 20:20)::

   SIGNOFF FAIL dsd2pcm_eco (not signed off): 0 passed; failed: routing; ...
   routing_nets: g_lane\[2\].u_lane/net9683 (Corner Spacing/M3)
   routing_nets: g_lane\[2\].u_lane/net9686 (Corner Spacing/M3)
   route_repair: routing took 0 min, 0 violations left by the router's count
   SIGNOFF PARTIAL dsd2pcm_eco (not signed off): 1 passed; ...
   route_fix: no routing violation

28 minutes in all: two routing checks of about 8 minutes each on 8 cores, the repair session and one finish.
