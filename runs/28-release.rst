Run 28: release 1.2, make signoff with the release bars from a fresh clone
==========================================================================

A fresh clone of commit 68ff2bb, with an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--release`` with the default thread counts (12 for the flow and the kit-update ECO, 7 for each configuration's checks and sign-off side by side) from 19:36:53 on 2026-12-28 to 23:34:57, 3 h 58 min in all. It built the first closure from synthesis to GDS, ran the closure check on it, ran the kit-update ECO on it with the routing check at its end, and ran both configurations' own checks and sign-off side by side, both sign-off runs with the release bars against the figures that run 27 recorded in runs/signoff.csv. Nothing else ran beside it during either detailed route. Then ``make handoff`` built the hand-off views from this run's databases in the same clone (below).

Verdicts
--------

::

   SIGNOFF PASS dsd2pcm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: every part passed on kit_eco
   SIGNOFF PASS dsd2pcm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: every part passed on base
   signoff: every part passed on base and kit_eco

Both report.json files hold ``"release": true``. ``lock``, ``goals`` and ``record`` passed in both: the recovery's goals in each sign-off file were met, and every recorded figure was measured again equal to run 27's to the printed precision (``power_mw`` 62.293 and 62.803, ``cell_area_um2`` 12,393 and 12,506.5, ``setup_slack_ns`` 0.053179 and 0.030769, ``hold_slack_ns`` 0.004553 and 0.008946, ``changed_cells_pct`` 3.357). Every own check of both configurations passed: utilization, SLVT share, the port registers by their pins, the clock report at SS, TT and FF with the recovery's limits at SS, the scan shift simulation of all 16 chains, the four-state simulation of the RTL and of each final netlist (``scan_out`` not judged, as the README lists), the census (0 banned cells of 89,231 in the ECO) and the ECO's list of changed instances (2,942 of 87,639, 3.36%). The own checks' reports (port registers, clock report at three corners, utilization, SLVT share) are line for line those of run 27.

Timeline (2026-12-28)
---------------------

::

   19:36 to 20:17  synthesis to global route          no overflow, 20.23% of the routing resource
                                                      power recovery: SLVT 1.92%, 12,392.4 um2; setup +45.4 ps, hold +8.7 ps
   20:17 to 21:19  detailed route, 12 threads         62 min, 41.5 GB peak, 0 violations
   21:19 to 21:28  final step with the setup step     setup margin: 42.9 -> 53.2 ps, 69 cells to SLVT
   21:28 to 21:31  closure check                      passed; no closure ECO
   21:31 to 22:59  make kit-eco                       detailed routing 60 min (44.1 GB peak), 0 violations
                                                      setup margin: 18.9 -> 30.8 ps, 33 cells to SLVT
                                                      routing check passed at the first round
   22:59 to 23:35  own checks and sign-off of both configurations, --release

The first closure is byte for byte run 26's and run 27's up to its final database: the same MD5 of ``3_5_place_dp.odb``, ``5_1_grt.odb``, ``5_2_route.odb`` and ``6_final.odb``, although run 26 routed at 11 threads and this run at 12. The decision to route this layout was taken on run 26's global route (runs/26-recovery-record.rst), and the ingress port check at global route gave +49.0 ps there (at least run 10's +38.5 ps). The ECO's steps gave run 27's figures line for line up to detailed routing (1,308 gates split, 153 and 6 hold buffers, 2 grown cells back to their start footprint in SLVT and 7 kept in place, 2,911 instances new, resized or moved, 84,252 nets given back their signed-off global routes); its final database differs from run 27's in its bytes, since run 27's ECO started from a first closure whose router patches had been dropped (runs/27-margin-record.rst) and this one from the corrected database. Its sign-off and own-check figures are the same.

Figures
-------

Release 1.1 is run 23 (sign-off) and run 24 (power by group on its databases). Run 28's power by group is ``make power-groups`` on this run's sign-off folders (the groups add up to ``power_mw`` with a difference under 0.001% in both), and its hold buffers ``make hold-buffers`` on each final database; both gave the tables of run 27 figure for figure, which runs/27-margin-record.rst holds in full.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 first closure
     - 1.2 first closure
     - 1.1 ECO
     - 1.2 ECO
   * - ``power_mw`` (goal 76.5 / 77.0; estimate)
     - 80.535
     - 62.293
     - 81.034
     - 62.803
   * - clock network power at TT, mW
     - 35.530
     - 18.332
     - 35.663
     - 18.473
   * - standard-cell leakage at SS 100 C, mW (LVT, RVT, SLVT)
     - 1.584 (0.578, 0.056, 0.950)
     - 0.857 (0.698, 0.054, 0.105)
     - 1.602 (0.578, 0.057, 0.967)
     - 0.867 (0.702, 0.056, 0.109)
   * - ``cell_area_um2`` (goal 12,715.4 / 12,812.5)
     - 12,715.4
     - 12,393.0
     - 12,812.5
     - 12,506.5
   * - SLVT share
     - 17.89%
     - 2.00%
     - 17.87%
     - 2.05%
   * - worst setup at SS, ps (at least 47.8 / 20.7)
     - +52.8
     - +53.2
     - +25.7
     - +30.8
   * - worst hold at FF, ps
     - +4.7
     - +4.6
     - +10.5
     - +8.9
   * - ``clk`` at SS: registers, skew, ps (at most 400, 70)
     - 342.1 to 433.9, 91.8
     - 322.6 to 386.1, 63.4
     - 351.5 to 439.7, 88.2
     - 329.7 to 395.0, 65.4
   * - ``clk`` at TT: registers, skew, ps
     - 257.4 to 321.8, 64.5
     - 238.3 to 297.7, 59.4
     - 262.9 to 325.6, 62.7
     - 243.5 to 304.2, 60.7
   * - ``clk`` at FF: registers, skew, ps
     - 207.7 to 264.5, 56.8
     - 191.7 to 249.6, 57.9
     - 211.5 to 272.9, 61.3
     - 195.7 to 255.0, 59.3
   * - ``clk_media`` at SS: insertion, skew, ps
     - 78.9, 3.4
     - 116.7, 15.8
     - 80.3, 3.5
     - 121.9, 17.7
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
   * - worst slew at SS, ps (at most 320)
     - 286.8
     - 304.5
     - 256.9
     - 301.0
   * - IR drop VSS / VDD (estimates)
     - 1.46% / 1.02%
     - 1.16% / 0.83%
     - 1.47% / 1.03%
     - 1.16% / 0.85%
   * - routed wire, um
     - 640,139
     - 735,895
     - 641,391
     - 736,944
   * - changed cells (at most 10%)
     -
     -
     - 3.12%
     - 3.36%, none moved

The scan-hop hold buffers are 163 between two leaves, 76 between leaves of one parent and 9 shared with functional logic in the first closure, 166, 82 and 9 in the ECO. The first closure's worst setup path runs from ``u_table_store/select_read[0]`` to ``g_lane[1].u_lane/entry_r[0][9]``, its worst hold path at FF from ``u_time_base/g_stream[5].rate[0]`` to ``u_time_base/rate_step[1][40]``; the ECO's worst setup path from ``u_core_reset/stage[2]`` to ``g_lane[1].u_lane/entry_r[0][11]``, its worst hold path a scan hop in lane 5. Sign-off's skew of ``clk`` at the 168 port registers is 26.1 ps at SS in both (limit 45.5 ps), and its clock slew at TT is 53.7 ps in the first closure and 59.8 ps in the ECO, against a limit of 60 ps, on ``u_time_base/g_stream[0].stamp[17]``.

Delay chains
------------

The tree step keeps two kinds of delay chain, 46 buffers in all (the power group "clock delay chains", 0.53 mW at TT). Its own one-stage chains go ahead of a register clock gate whose registers the tree builder brings in more than 10 ps before the mean; its log in this run (``4_1_cts.log``) gives each with its reason, the gate group's offset from the mean before and after, and the tree builder's delay buffers that it bypassed because all their registers came in more than 15 ps after the mean::

   clock tree: delaybuf_21_clk bypassed, its 64 registers came in 21.5 ps or more after the mean
   clock tree: u_time_base/delaybuf_19_clk bypassed, its 48 registers came in 23.4 ps or more after the mean
   clock tree: delaybuf_11_clk bypassed, its 681 registers came in 25.3 ps or more after the mean
   clock tree: u_time_base/delaybuf_0_clk bypassed, its 64 registers came in 35.9 ps or more after the mean
   clock tree: u_time_base/delaybuf_1_clk bypassed, its 96 registers came in 15.1 ps or more after the mean
   clock tree: 1 stages ahead of g_lane[0].u_lane/u_lane_gate/u_cell, its 226 registers -3.7 ps against the mean (-24.0 ps before)
   clock tree: 1 stages ahead of g_lane[0].u_lane/u_newer_gate/u_cell, its 256 registers +5.1 ps against the mean (-15.9 ps before)
   clock tree: 1 stages ahead of g_lane[0].u_lane/u_next_gate/u_cell, its 256 registers +7.5 ps against the mean (-14.8 ps before)
   clock tree: 1 stages ahead of g_lane[0].u_lane/u_older_gate/u_cell, its 256 registers +7.6 ps against the mean (-14.6 ps before)
   clock tree: 1 stages ahead of g_lane[1].u_lane/u_lane_gate/u_cell, its 226 registers +11.1 ps against the mean (-12.2 ps before)
   clock tree: 1 stages ahead of g_lane[2].u_lane/u_lane_gate/u_cell, its 226 registers -5.0 ps against the mean (-25.4 ps before)
   clock tree: 1 stages ahead of g_lane[2].u_lane/u_newer_gate/u_cell, its 256 registers +10.2 ps against the mean (-12.1 ps before)
   clock tree: 1 stages ahead of g_lane[4].u_lane/u_lane_gate/u_cell, its 226 registers +3.5 ps against the mean (-18.7 ps before)
   clock tree: 1 stages ahead of g_lane[4].u_lane/u_newer_gate/u_cell, its 256 registers +7.4 ps against the mean (-14.9 ps before)
   clock tree: 1 stages ahead of g_lane[4].u_lane/u_older_gate/u_cell, its 256 registers +11.6 ps against the mean (-18.6 ps before)
   clock tree: 1 stages ahead of g_lane[5].u_lane/u_older_gate/u_cell, its 256 registers +10.3 ps against the mean (-19.4 ps before)
   clock tree: 1 stages ahead of g_lane[6].u_lane/u_lane_gate/u_cell, its 226 registers +10.4 ps against the mean (-13.5 ps before)
   clock tree: 1 stages ahead of g_lane[6].u_lane/u_newer_gate/u_cell, its 256 registers +6.0 ps against the mean (-19.6 ps before)
   clock tree: 1 stages ahead of g_lane[7].u_lane/u_lane_gate/u_cell, its 226 registers +5.8 ps against the mean (-23.1 ps before)
   clock tree: 1 stages ahead of u_egress/g_entry[1].u_gate/u_cell, its 65 registers +5.1 ps against the mean (-22.5 ps before)
   clock tree: 1 stages ahead of u_egress/g_entry[2].u_gate/u_cell, its 65 registers +5.0 ps against the mean (-23.7 ps before)
   clock tree: 1 stages ahead of u_egress/g_entry[3].u_gate/u_cell, its 65 registers +6.5 ps against the mean (-22.1 ps before)
   clock tree: 1 stages ahead of u_time_base/g_stream[0].u_rate_gate/u_cell, its 32 registers +3.4 ps against the mean (-18.3 ps before)
   clock tree: 1 stages ahead of u_time_base/g_stream[2].u_rate_gate/u_cell, its 32 registers +4.2 ps against the mean (-25.1 ps before)
   clock tree: 1 stages ahead of u_time_base/g_stream[6].u_rate_gate/u_cell, its 32 registers +5.8 ps against the mean (-23.5 ps before)
   clock tree: 1 stages ahead of u_time_base/u_step_gate/u_cell, its 320 registers -4.7 ps against the mean (-25.0 ps before)

That is 21 chains of one buffer each. The tree builder's own delay buffers that stay are 25 in 10 chains (``delaybuf_*``, read from the final database by a script outside the project): 7 chains of 1 to 4 stages feed only clock buffers of the builder's subtrees, and 3 of one stage each feed clock gates (``delaybuf_6_clk`` and ``delaybuf_7_clk`` lane gates, ``u_time_base/delaybuf_18_clk`` the mask gates of streams 0 to 2). The bypass rule keeps them because not all of their registers come in more than 15 ps after the mean. The structure that would make them unneeded, a trunk of equal delay, was not built (README, Open).

Hand-off
--------

The first ``make handoff-variant`` of each configuration (base 23:27 to 23:36, beside the end of sign-off; kit_eco 23:47 to 23:58) passed its checks, and showed a fault of the hand-off step: its views script sourced the final step's hook for the resistance of M8 and M9, and since the setup step that hook also extracts a copy of the database again and rewrites the setup step's files beside it (an empty swap list for the first closure, and for the ECO a list made at the first closure's target). The databases and the views did not change by it: the netlist and abstract were written before, and the extraction reads wires, which the swaps in that session do not touch. Commit 052d86b sets the two resistances in the views script directly, and ``make handoff`` at that commit built both configurations' views again from this run's databases in the same clone, 00:01 to 00:13 on 2026-12-29, leaving the setup step's files alone (their dates stayed 23:30 and 23:51). Its checks passed::

   handoff check: 11 views of base complete
   handoff check: 12 views of kit_eco complete

The SS and FF Liberty models were written in sessions of their own, one corner each; the clock-to-output of ``m_axis_tvalid`` is 502 ps at SS and 300 ps at FF at the smallest load, so the fast model carries fast delays.

The views are not committed; ``make handoff`` rebuilds them.

Pictures
--------

``scripts/record_pictures.sh`` on this run's final images gives files byte for byte equal to ``27-margin-record-routing.png`` and ``27-margin-record-congestion.png`` for the first closure. The ECO's are ``28-release-eco-routing.png`` and ``28-release-eco-congestion.png``.

Notes
-----

- Worst slew, routed wire and the ``clk_media`` insertion stay above release 1.1's; their cause in the global placement is given in runs/29-routability-trial.rst, with a trial that is not in this release.
- The ECO's clock slew at TT, 59.8 ps against sign-off's 60 ps, has 0.2 ps to spare; it was 59.8 ps in run 27 too and was not looked into.
