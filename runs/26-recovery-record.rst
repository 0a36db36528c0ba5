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
