Run 14: both configurations built and signed off
================================================

Run 11's clone, whose flow stages were built at commit fea56ea, was pulled to commit c6546c0, and ``make signoff FLOW_CORES=12 SIGNOFF_CORES=8`` ran from 20:48 to 22:58 on 2026-12-26. The commits after fea56ea change no input of a flow stage, so ``make`` found the first closure up to date (``make -n finish`` had nothing to do). It then ran the closure check on ``base``, the kit-update ECO on ``base`` (``make kit-eco``, 12 threads, 20:53 to 22:16), and the two configurations' own checks and sign-off side by side on 7 cores each.

ECO stage
---------

::

   kit_eco: signed-off layout at the raised capacitance
   worst slack max 40.9
   worst slack min 7.1
   kit_eco: 1308 gates split in two, 0 cells swapped for their twins
   kit_eco: after the split, on the global route
   worst slack max -47.4
   worst slack min 8.2
   [INFO RSZ-0038] Inserted 8 buffers in 4 nets.
   [INFO RSZ-0094] Found 115 endpoints with setup violations.
   [INFO RSZ-0051] Resized 14 instances: 4 up, 0 up match, 0 down, 10 VT
   [INFO RSZ-0033] No hold violations found.
   kit_eco: after repair, on the global route
   worst slack max 23.0
   worst slack min 8.2
   kit_eco: 2635 instances new, resized or moved
   [INFO DRT-0199]   Number of violations = 31164.     (first pass)
   [INFO DRT-0199]   Number of violations = 0.         (after 10 passes, 65.5 minutes, 42.2 GB peak)

The legalizer moved the 1,308 new gates by 1.4 um at most. On the new global route the split layout missed setup by 47.4 ps at 115 endpoints, the synchronous resets of the lanes' byte selects behind the core reset's buffer tree, as in run 13. repair_design buffered four nets for slew, and setup repair resized 14 cells (10 of them only in threshold flavour, 4 to a larger size), which left +23.0 ps at the global route.

make signoff
------------

::

   SIGNOFF PASS dsd2pcm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL dsd2pcm_eco (not signed off): 28 passed; failed: frozen, record; not applicable: antenna, rebuilt, levels, faults
   FAIL  frozen  placement: 1 changes: place11889 (was 247.482 61.56 R0, is 247.428 61.56 R0)

The first closure passed against the figures that run 10 recorded, every figure equal to run 10's. Every own check of both configurations passed. The ECO failed two items. ``record`` failed because runs/signoff.csv held no figures of the new configuration yet. ``frozen`` failed on one cell: setup repair enlarged ``place11889`` from BUFx2 to BUFx3, the larger cell had no room in place, and the legalizer moved it one site west. The ECO locks only the cells that keep their width, so the move is the ECO's own, and the cell is a changed one in the list of changed instances. Commit 90aa56e names it under the frozen table's ``except``, with that reason, and adds a goal on the share of changed cells.

Record and release runs
-----------------------

After a pull to commit 90aa56e in the same clone, ``signoff run signoff/dsd2pcm_eco.toml -D variant=kit_eco -D start=base --record --release`` and ``signoff run signoff/dsd2pcm.toml -D variant=base --release`` ran side by side on 7 cores each, on the databases that make signoff had built.

::

   SIGNOFF PASS dsd2pcm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... power_mw=80.607 period_ns=0.909 setup_slack_ns=0.0246 hold_slack_ns=0.004128 ... changed_cells_pct=2.8908
   SIGNOFF PASS dsd2pcm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff`` does not take ``--record`` and ``--release`` in one run (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``), so the ECO's run recorded its figures in runs/signoff.csv without the release bars, and the release of both configurations follows in run 15. The first closure passed the release bars here (23:37). In the ECO's frozen check, every item passed: 1,316 cells added, 1,319 resized, 1 moved (the excepted one) and 0 removed, with 53,922 nets routed again. The goal gives 2.89% of the signed-off database's standard cells changed.

Worst paths of the ECO
----------------------

Setup at SS, functional mode (data part; the launch is the mean register clock arrival plus the 590 ps outside the block, the capture is the port register's own clock at 1.2213 ns)::

                              0.5900    0.9541 ^ input external delay
     1    1.2132    0.0124    0.0038    0.9579 ^ s_axis_tlast (in)
     1    0.5882    0.0108    0.0252    0.9831 ^ hold17974/Y (BUFx2_ASAP7_75t_R)
     1   20.8671    0.1400    0.0606    1.0437 ^ input123/Y (BUFx2_ASAP7_75t_L)
     1    3.2260    0.0350    0.0957    1.1395 ^ u_ingress/_4724_/Y (AND2x2_ASAP7_75t_R)
                    0.0352    0.0014    1.1409 ^ u_ingress/port_last$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                        0.0246   slack (MET)

The ingress pins and their port registers bind, as in the first closure (+45.5 ps there, on ``s_axis_tdata[38]``). The 21 fF that ``input123`` drives is the wire from the west pin to the register, which the raised capacitance makes slower. Hold at FF binds on the scan hop ``g_lane[1].u_lane/starting`` to the scan input of ``g_lane[0].u_lane/entry_r[2][12]``, +4.1 ps, in both modes.

Before and after
----------------

All figures are sign-off's at the raised capacitance for the ECO and at the kit's capacitance for the first closure, from this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - First closure
     - Kit-update ECO
   * - Banned cells (census)
     - 1,308 of 91,186
     - 0 of 92,502
   * - Changed standard cells
     -
     - 2,635 of 91,186 (2.89%): 1,316 added, 1,318 resized, 1 resized and moved, 0 removed
   * - Setup slack, functional mode, SS / TT / FF
     - +45.5 / +121.9 / +159.6 ps
     - +24.6 / +109.5 / +153.8 ps
   * - Hold slack, functional mode, SS / TT / FF
     - +26.5 / +15.9 / +6.9 ps
     - +24.4 / +13.7 / +4.1 ps
   * - Worst slew at SS (limit 320 ps)
     - 266.2 ps
     - 309.8 ps
   * - IR drop VSS / VDD (estimates)
     - 1.46% / 1.02%
     - 1.46% / 1.02%
   * - Power (estimate)
     - 80.15 mW
     - 80.61 mW
   * - Clock ``clk`` at SS, registers (own clock report)
     - 322.3 to 388.4 ps, skew 66.1 ps
     - 329.6 to 396.5 ps, skew 67.0 ps
   * - Standard cells, cell area, utilization
     - 91,186, 12,656.1 um2, 55.9%
     - 92,502, 12,737.9 um2, 56.0%
   * - SLVT share
     - 18.03%
     - 18.05%
   * - Wire capacitance at SS, wire length
     - 105.4 pF, 639,775 um
     - 116.3 pF, 640,895 um

The worst setup path of the ECO is ``s_axis_tlast`` into its port register. Its worst hold path is a scan hop between lanes (``g_lane[1].u_lane/starting`` to the scan input of ``g_lane[0].u_lane/entry_r[2][12]``), at +4.1 ps at FF against +6.9 ps in the first closure, since the ECO applies 5 ps of hold margin to every path and the flow gave cross-leaf scan hops 15 ps. The worst slew of the ECO, 309.8 ps at SS on ``u_window_store/_1000_/A``, is 10 ps below the limit. The scan shift simulation of both netlists passed (16 chains, 0 mismatches), as did the four-state simulation and the layout checks, with every SRAM clock pin ahead of its first capturing register at SS, TT and FF in both configurations.

Not run: an incremental detailed route (see run 12). The ECO's hold repair does not give cross-leaf scan hops the flow's 15 ps.
