Run 27: the recovery with its setup margin restored, recorded
=============================================================

Run 27 is run 26's clone (a fresh clone with an empty build folder at commit d329df3, global route and detailed route of commits ac95dfc and 77f9018; runs/26-recovery-record.rst), pulled to commit 6038678 and then 12ed5c2 and carried on from its routed first closure (``5_route.odb``) with the rest of ``make signoff``'s recipe, ``--record`` on both sign-off runs. Nothing before the final step changed between those commits. The commands were those of the recipe, run from a script outside the clone because the run resumed from a saved stage; the first closure's final step ran twice and the kit-update ECO's once whole and then its final step again, as below.

What changed against run 26
---------------------------

- **Setup margin by threshold voltage on the routed layout** (``flow/setup_margin.tcl``, ``flow/setup_margin_run.tcl``, called from the final step's hook ``flow/final_report.tcl``). The routed layout is extracted with the final step's own rules, and every combinational cell whose worst setup slack at the slow corner is under ``ROUTED_SETUP_TARGET`` goes to its SLVT twin, which has the same footprint and pins, so no wire and no placement changes. A swap is undone where it takes the cell's hold slack under 5 ps (or lower, where it was already under). The target is release 1.1's figure: 53 ps in the first closure, 26 ps in the kit-update ECO (``KIT_ECO_ROUTED_SETUP_TARGET``). On run 26's routed first closure the final step's extraction gave +42.9 ps at the slow corner and +4.6 ps of hold, the figures that sign-off gave at SS and FF, so the flow's extraction is taken as sign-off's here.
- **Every cell of the start database keeps its place in the kit-update ECO** (``eco/kit_eco.tcl``). Sign-off's ``frozen`` check holds the placement of every cell of the start database, resized ones too. A cell that repair made wider now keeps its origin where the sites to its right are free, and otherwise goes back to its start footprint as the SLVT twin of its start cell; every start cell is locked while the new cells are legalized. Tried first on run 26's ECO database with every start cell put back: the step found the two cells that run 26's legalizer had moved (``place12116``, BUFx3 made BUFx4f; ``u_ingress/_2633_``, INVx1 made INVx2), gave them BUFx3 and INVx1 in SLVT, left 7 other grown cells in place, and the placement check passed.

A miss on the way
-----------------

In its first form (commit 6038678) the setup step extracted the database that the final step then writes. Extraction drops the router's patches from the database it reads, and sign-off's routing check of the ECO's final database found 1,006 M2, 6,873 M3, 757 M4, 27 M5 and 5 M6 corner spacings, with min-area and end-of-line violations, on nets that the ECO had routed clean (0 router violations). The route repair stage stopped at once (``route_repair: no signal net VSS``). The base database had the same fault; only the closure check (``--only slack,electrical``, which passed at +53.2 ps) had run on it. Commit 12ed5c2 moves the extraction and the choice of cells to an OpenROAD session of its own on a copy of the database, and the final step only swaps the cells that it names. Both final steps ran again from their routed databases (17:24 to 17:38, side by side at 7 threads), with the same swaps (69 and 33 cells), and sign-off's routing check then passed on both (6 of 6 items each).

The ECO's routed database was not built again. The ECO had started from the first closure's database without patches; it removes every signal wire before it routes, and its extraction of the start layout drops patches in any case, so its cells, places and routes do not depend on them. Its frozen check compares with the corrected first closure and passed.

The driver script of the first form went on after the failed ECO stage and ran both configurations' checks on databases that the second final steps were rewriting (17:12 to 18:00); those results are void. The counted sign-off runs began after it ended (first closure 17:59:50, ECO 18:00:26, each of which empties its folder first), and the counted own checks from 17:52 on the rewritten databases.

Timeline (2026-12-28)
---------------------

::

   15:19 to 15:29  first closure, final step (first form)      setup margin: 42.9 -> 53.2 ps, 69 cells to SLVT
   15:29 to 15:34  closure check (--only slack,electrical)     passed: setup +53.2 ps SS, hold +4.6 ps FF; no closure ECO
   15:34 to 17:12  make kit-eco from the first closure         detailed routing 63 min, 0 violations
                                                               setup margin: 18.9 -> 30.8 ps, 33 cells to SLVT
                                                               routing check failed (patches dropped, above)
   17:24 to 17:38  both final steps again (commit 12ed5c2)
   17:38 to 17:52  sign-off routing check of both              passed
   17:52 to 18:31  both configurations' own checks and sign-off, --record, 7 cores each

Verdicts::

   SIGNOFF PASS dsd2pcm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: every part passed on base
   SIGNOFF PASS dsd2pcm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: every part passed on kit_eco

Every own check of both configurations passed: utilization (55.4% and 55.6%), SLVT share (2.00% and 2.05%), the port registers by their pins (133 ports, 4.3 to 15.9 um, median 9.6 um, in both), the clock report at SS, TT and FF with the recovery's limits at SS, the scan shift simulation of all 16 chains (0 mismatches), the four-state simulation of the RTL and of each final netlist (``scan_out`` not judged, as the README lists), the census (0 banned cells in the ECO) and the ECO's list of changed instances. ``runs/signoff.csv`` holds this run's figures.

Before and after
----------------

Release 1.1 is run 23 (sign-off) and run 24 (power by group on run 23's databases). Run 27's power by group is ``make power-groups`` on this run's sign-off folders; both configurations add up to sign-off's ``power_mw`` (difference below 0.001%). Hold buffers by class are ``make hold-buffers`` on each final database, release 1.1's taken on run 23's databases in the same way.

.. list-table:: Sign-off and own-check figures
   :header-rows: 1

   * - Figure
     - 1.1 first closure
     - Run 27 first closure
     - 1.1 ECO
     - Run 27 ECO
   * - ``power_mw`` (goal 76.5 / 77.0)
     - 80.535
     - 62.293
     - 81.034
     - 62.803
   * - ``cell_area_um2`` (goal 12,715.4 / 12,812.5)
     - 12,715.4
     - 12,393.0
     - 12,812.5
     - 12,506.5
   * - worst setup slack at SS, ps (at least 47.8 / 20.7)
     - +52.8
     - +53.2
     - +25.7
     - +30.8
   * - worst hold slack at FF, ps
     - +4.7
     - +4.6
     - +10.5
     - +8.9
   * - worst slew at SS, ps (at most 320)
     - 286.8
     - 304.5
     - 256.9
     - 301.0
   * - SLVT share
     - 17.89%
     - 2.00%
     - 17.87%
     - 2.05%
   * - standard-cell leakage at SS 100 C, mW (LVT, RVT, SLVT)
     - 1.584 (0.578, 0.056, 0.950)
     - 0.857 (0.698, 0.054, 0.105)
     - 1.602 (0.578, 0.057, 0.967)
     - 0.867 (0.702, 0.056, 0.109)
   * - clk at SS: registers, skew, ps (at most 400, 70)
     - 342.1 to 433.9, 91.8
     - 322.6 to 386.1, 63.4
     - 351.5 to 439.7, 88.2
     - 329.7 to 395.0, 65.4
   * - clk at TT: registers, skew, ps
     - 257.4 to 321.8
     - 238.3 to 297.7, 59.4
     - 262.9 to 325.6
     - 243.5 to 304.2, 60.7
   * - clk at FF: registers, skew, ps
     - 207.7 to 264.5
     - 191.7 to 249.6, 57.9
     - 211.5 to 272.9
     - 195.7 to 255.0, 59.3
   * - hold buffers on scan hops (at most half of 1.1's)
     - 4,017
     - 248
     - 4,140
     - 257
   * - all hold buffers
     - 5,256
     - 1,324
     - 5,477
     - 1,483
   * - changed cells (at most 10%)
     -
     -
     - 3.12%
     - 3.36% (1,592 new, 1,350 resized, none moved)
   * - IR drop VSS / VDD (estimates)
     - 1.46% / 1.02%
     - 1.16% / 0.83%
     - 1.47% / 1.03%
     - 1.16% / 0.85%
   * - ``m_axis_tready`` budget used at SS, ps (at most 472)
     - 378.2
     - 370.1
     - 418.3
     - 414.0

The ingress port check at global route gave +49.0 ps at the slow corner on this run's global-route database (the one run 26 built; at least run 10's +38.5 ps), measured with ``make layout-checks LAYOUT_DB=.../5_1_grt.odb``; on the final databases the ingress inputs have +57.8 ps and +34.8 ps there.

The scan-hop classes are the hops between two clock leaves, those between leaves of one parent buffer and the buffers shared with functional logic: 163, 76 and 9 in the first closure, 166, 82 and 9 in the ECO. In release 1.1 they were 3,691, 123, 194 and 9.

.. list-table:: Power by group at TT, mW (SRAM macro power is the specification's figure plus Liberty, an estimate)
   :header-rows: 1

   * - Group
     - 1.1 first closure
     - Run 27 first closure
     - 1.1 ECO
     - Run 27 ECO
   * - SRAM clock pins
     - 23.674
     - 6.867
     - 23.674
     - 6.867
   * - clock tree buffers
     - 6.336
     - 6.010
     - 6.459
     - 6.142
   * - register clock pins
     - 4.937
     - 4.938
     - 4.937
     - 4.938
   * - tree branches and clock gates
     - 0.583
     - 0.517
     - 0.593
     - 0.526
   * - clock network, all
     - 35.530
     - 18.332
     - 35.663
     - 18.473
   * - registers (data, output, leakage)
     - 2.407
     - 2.428
     - 2.417
     - 2.441
   * - combinational: lanes / table store / ingress / rest
     - 4.485 / 1.042 / 0.225 / 0.363
     - 4.242 / 0.891 / 0.233 / 0.284
     - 4.647 / 1.077 / 0.237 / 0.372
     - 4.401 / 0.926 / 0.236 / 0.293
   * - repair and port buffers
     - 1.929
     - 1.951
     - 2.011
     - 2.061
   * - clock delay chains (and, in 1.1, dummy loads)
     - 1.035
     - 0.526
     - 1.047
     - 0.531
   * - hold buffers
     - 0.160
     - 0.082
     - 0.178
     - 0.092
   * - macros (specification's 32.000 plus Liberty)
     - 33.358
     - 33.325
     - 33.384
     - 33.349
   * - all
     - 80.535
     - 62.293
     - 81.034
     - 62.803

The SRAM clock gates took 16.8 mW off the SRAM clock pins, and the tree without dummy loads and with fewer delay chains 0.8 mW off the tree and chains; the clock network is about half of release 1.1's. The recovery's Vt swaps took the standard-cell leakage at SS from 1.58 to 0.86 mW.

Setup step, both configurations
-------------------------------

::

   first closure  setup margin: extracted, worst setup 42.9 ps, worst hold 4.6 ps, target 53 ps
                  setup margin: round 1, 69 cells to SLVT, 0 undone for hold, worst setup 53.2 ps, worst hold 4.6 ps
   kit-update ECO setup margin: extracted, worst setup 18.9 ps, worst hold 8.9 ps, target 26 ps
                  setup margin: round 1, 33 cells to SLVT, 0 undone for hold, worst setup 30.8 ps, worst hold 8.9 ps

Sign-off then gave the same worst slacks: +53.2 and +30.8 ps at SS, +4.6 and +8.9 ps at FF. In the first closure no endpoint is under 53 ps at SS, 4 are under 55 ps and 18 under 60 ps; its worst path runs from ``u_table_store/select_read[0]`` to ``g_lane[1].u_lane/entry_r[0][9]``. The ECO's worst path runs from ``u_core_reset/stage[2]`` to ``g_lane[1].u_lane/entry_r[0][11]``. The ECO's kit step found 9 cells that repair had made wider: 7 kept their place and 2 went back to their start footprint in SLVT, as in the trial; its estimate after legalization was +3.6 ps on the global routes, as in run 26, and its extracted routes gave +18.9 ps before the setup step.

Notes
-----

- Worst slew rose to 304.5 and 301.0 ps at SS (limit 320 ps, the flow's repair aims 20% under it). The worst pins are ``u_ingress/_3584_/B`` and ``u_window_store/place10388/A``; they were not looked into.
- The run was resumed from a saved stage, with the final steps run twice; the release run from a fresh clone is still to come.
- ``make handoff`` ran on this run's databases in the same clone (18:45 to 19:15) as a trial of the release's hand-off step, and its checks passed (``handoff check: 11 views of base complete`` and ``12 views of kit_eco complete``; the ECO has the list of changed instances besides). The views are not the release's and are not given out.
- Wire length: 735,895 and 736,944 um against 640,139 and 641,391 um in release 1.1 (+15%). A count of the routed wire by net class and driving unit on run 23's and run 27's first closures (a script outside the project, on each final database) put +31 mm in the window store, +19 mm in the time base, +12 mm in the table store, about +17 mm over the eight lanes, +6 mm on the clock nets and +27 mm on the nets that carry a scan hop; the cause in the placement was not found.
- ``clk_media``: its tree has the same shape as in release 1.1 (one root and eight leaf buffers over 98 registers), but its leaf buffers stand at y = 19 to 51 um against 5 to 10 um, so its wire is about 400 um against 125 um, and its insertion at SS is 116.7 ps against 78.9 ps (same count on the two databases). Why the media registers now spread further from their pin was not found.
