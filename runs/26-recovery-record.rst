Run 26: the power and area recovery through the first closure
==============================================================

``make signoff SIGNOFF_FLAGS=--record`` started on 2026-12-28 at 04:19 from a fresh clone of commit d329df3 with an empty build folder, at the default thread counts, to record the figures of the recovery before its release run. Synthesis to global route took 60 minutes, and the global-route database reached the same figures as trial tr3 (run 25) line for line: 14,315 SLVT cells swapped, 5,457 cells one size down, SLVT 1.92%, 12,435.0 um2, setup +45.0 ps at SS and hold +7.4 ps at FF.

Detailed routing at 12 threads was killed by the kernel at 06:28, 78 minutes in, with 48.9 GB at its peak. Its passes had gone 32,088, 3,854, 2,310, 70, 43 and 43 violations, all 43 of them M1 spacing, and it had begun its stubborn-tiles passes, in which its memory rose from 36 to 45 GB. Release 1.1's routing ended at no violation after its regular passes at 40.4 GB. ``make signoff`` stopped there. The router's report after its fifth pass (``5_route_drc.rpt-5.rpt``) names each of the 43 violations with one cell and one net, a 4 nm overlap of the net's M1 access shape with the cell's M1. Every one of the 43 cells is an XOR2x1 or XNOR2x1 that the power recovery had taken down from x2 on the global routes:

::

   10 XNOR2x2_ASAP7_75t_R R0 -> XNOR2x1_ASAP7_75t_R R0
    9 XNOR2x2_ASAP7_75t_SL R0 -> XNOR2x1_ASAP7_75t_L R0
    7 XNOR2x2_ASAP7_75t_SL MX -> XNOR2x1_ASAP7_75t_L MX
    6 XNOR2x2_ASAP7_75t_R MX -> XNOR2x1_ASAP7_75t_R MX
    4 XOR2x2_ASAP7_75t_R R0 -> XOR2x1_ASAP7_75t_R R0
    ...

The recovery had raised their number from release 1.1's 253 (239 XNOR2x1, 14 XOR2x1, all routed clean) to 3,168. In this kit XOR2x1 and XNOR2x1 are 0.648 um wide and their x2 twins 0.594 um, the only families whose lower drive is the wider cell, so each of those swaps, made in place, overlapped the right-hand neighbour by one site; the legalizer does not run after the recovery, and the router met the overlap as M1 spacing. The two cells are no longer downsizing targets (commit ac95dfc), and the run went on from the tree stage's database with global route, routing and finishing at 11 threads (06:33), since nothing before global route changed.

The second global route gave, after the recovery: 14,315 SLVT cells swapped, 2,546 cells one size down, SLVT 1.92%, 12,392.4 um2 of cells (before the recovery 12,473.0 um2), setup +45.4 ps at SS and hold +8.7 ps at FF. Its detailed route started at 06:48 at 11 threads; its first pass ended at 31,180 violations (the killed route's: 32,088), and it was still in its second pass at 07:41, when it was stopped to leave the machine to the last CI dry run of this round, so no figure of the recovery is measured at sign-off yet. What remains of the run is its first closure's finishing, checks and sign-off with ``--record``, the kit-update ECO, and the ECO's checks and sign-off with ``--record``.

Completion on 2026-12-28 (second round)
---------------------------------------

The same clone, pulled to commit 77f9018 (the later commits change documents only, and the recovery's width rule is the same test in another form), went on from its second global route: detailed routing at 11 threads from 09:04 to 10:22 (0 violations after the seventh pass, 39 GB at its peak), finishing at 11 threads to 10:30, the closure check (``--only slack,electrical``, passed, so no closure ECO), ``make kit-eco`` from 10:33 to 12:32 (detailed routing 84 minutes, 0 violations; the routing check found none), then both configurations' own checks and sign-off with ``--record`` side by side at 7 cores each, to 13:18. The commands were those of ``make signoff``'s recipe, run one by one from a script outside the clone, because the run resumed from its route stage.

::

   SIGNOFF PASS dsd2pcm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: every part passed on base
   SIGNOFF FAIL dsd2pcm_eco (not signed off): 28 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults, record
   frozen placement: 2 changes: place12116 (was 245.916 67.5 R0, is 245.808 67.5 R0),
                     u_ingress._2633_ (was 137.7 77.76 R0, is 137.538 77.49 MX)

Every own check of the ECO passed (layout checks, scan shift of all 16 chains, four-state, census, changed instances); only sign-off's ``frozen`` check failed, on two cells that the ECO's legalization moved although the ECO did not change them. The run's ``runs/signoff.csv`` rows stay in its clone and are not committed, since the figures below miss two of the job's margins.

.. list-table:: Run 26 against release 1.1 (run 23), sign-off figures unless named
   :header-rows: 1

   * - Figure
     - 1.1 first closure
     - Run 26 first closure
     - 1.1 ECO
     - Run 26 ECO
   * - ``power_mw`` (goal 76.5 / 77.0)
     - 80.535
     - 62.289
     - 81.034
     - 62.797
   * - ``cell_area_um2`` (goal 12,715.4 / 12,812.5)
     - 12,715.4
     - 12,393.0
     - 12,812.5
     - 12,506.9
   * - worst setup slack at SS, ps (at least 47.8 / 20.7)
     - +52.8
     - **+42.9**
     - +25.7
     - **+18.7**
   * - worst hold slack, ps
     - 
     - +4.6 (FF)
     - 
     - +8.9
   * - SLVT share (layout check)
     - 17.89%
     - 1.92%
     - 17.87%
     - 1.92%
   * - clk at SS: registers, skew (targets 400, 70)
     - 342.1 to 433.9, 91.8
     - 322.6 to 386.1, 63.4
     - up to 439.7
     - 327.5 to 396.9, 69.5
   * - clk at TT: registers, skew
     - 
     - 238.3 to 297.7, 59.4
     - 
     - 242.9 to 306.4, 63.5
   * - clk at FF: registers, skew
     - 
     - 191.7 to 249.6, 57.9
     - 
     - 195.1 to 257.1, 62.0
   * - changed cells (at most 10%)
     - 
     - 
     - 3.12%
     - 3.33%

Power, cell area, the SLVT share and both clock targets are met in both configurations. Two margins are missed:

- Setup at SS of the first closure is +42.9 ps, 4.9 ps under the 47.8 ps that release 1.1's +52.8 ps allows. Only two endpoints lie under 47.8 ps and 15 under 55 ps (sign-off's SS timing table of the closure check); the worst runs from ``g_lane[0].u_lane/byte_select[0][1]`` to ``index_a[1][2]`` through an XNOR2x2 and a BUFx3 that drive 16.6 and 20.7 fF of wire, with its launch leaf 19 ps later than its capture leaf. The recovery holds every changed cell at the flow's 45 ps on the global routes, and the scatter from global route to sign-off then takes the worst of many paths held at that margin below it. The cause-level fix being prepared is a Vt-only restore on the routed database (LVT or RVT back to the SLVT twin of the same footprint, no wire changed) on the cells of paths under a sign-off-sized target, in the fill step before finishing.
- Setup of the ECO is +18.7 ps against at least 20.7 ps, and the ECO moved two unchanged cells (``frozen`` fails). Neither has been looked into yet.

Not measured in this round: power by group and leakage by Vt class (``make power-groups``), hold buffers by class (``make hold-buffers``) and the ingress port check at global route; the base's own layout checks passed, so the port check on the final database passed.
