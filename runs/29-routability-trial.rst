Run 29: global placement without its routability mode, a trial to global route
==============================================================================

Release 1.2's first closure has 15% more routed wire than release 1.1's (735,895 against 640,139 um), its ``clk_media`` tree is three times as long, and its worst slew is 17.7 ps higher (run 27). The placement settings are the same in both releases. This run looks for the cause in the placement logs of runs 23 and 28 and tries the change that they point to. It is a trial: nothing of it is in release 1.2, and it was taken no further than global route.

What the logs show
------------------

The flow's global placement runs with the placer's routability mode (the platform's default): after the first placement, the placer estimates routing congestion, inflates the cells in congested tiles and places again, for as long as the weighted congestion keeps falling, and then goes back to the inflation of the round with the least congestion. On release 1.1's netlist (run 23) the first round had the least congestion, the placer stopped after 4 rounds and went back to no inflation at all. On release 1.2's netlist, which differs by the eight SRAM clock gates, the congestion fell in small steps over 13 rounds, and the placement ran 1,193 iterations in this mode and kept 155 um2 of inflation. Going back restores the inflation and the density target of that round, not the cells' places, and the detailed placement's wire estimate ended 13.9% higher:

.. list-table::
   :header-rows: 1

   * - Global placement
     - Run 23 (release 1.1)
     - Run 28 (release 1.2)
   * - routability rounds, least congestion at round
     - 4, round 1
     - 13, round 10
   * - artificial inflation kept
     - 0 um2
     - 155.04 um2 (+1.23%)
   * - HPWL after detailed placement
     - 483,838 um
     - 551,117 um

Run 28's placement is byte for byte run 26's and run 27's. In it the time base reaches into the south-west corner of the core (its cells from x = 2.3 um, against 25.0 um in run 23), and the media capture's cells go up the west edge to y = 71.8 um (against 14.0 um). Its 98 registers stand at y = 5.1 to 72.1 um (median 17.8 um) against 3.8 to 11.9 um (median 7.3 um), which is where the ``clk_media`` tree's extra wire goes. The pin positions of the media ports are nearly the same in both (the south-west corner, x = 3.2 to 15.1 um against 4.6 to 17.9 um). The figures come from scripts outside the project that read each database's cell places by unit and the clock pins' nets.

The trial
---------

A clone of commit 68ff2bb with an empty build folder ran ``make place`` and ``make cts``, and then ``make grt FLOW_RESUME=1``, at 3 threads with ``GPL_ROUTABILITY_DRIVEN=0`` on the command line, which leaves the mode out of the placer's arguments. Everything else is release 1.2's flow. Run 28's first closure, which ran the same steps with the mode on at 12 threads, is the comparison (its global-route database is byte for byte run 26's).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 28, mode on
     - Run 29, mode off
   * - HPWL after detailed placement
     - 551,117 um
     - 488,135 um
   * - media capture registers, y
     - 5.1 to 72.1 um, median 17.8
     - 3.0 to 9.4 um, median 6.2
   * - global-route wire
     - 892,112 um
     - 804,304 um (-9.8%)
   * - routing resource used, overflow
     - 20.23%, 0
     - 17.90%, 0
   * - M2 and M3 used
     - 38.88%, 35.03%
     - 33.27%, 29.77%
   * - SLVT share after the power recovery
     - 1.92% (1,681 of 87,624 cells)
     - 1.19% (1,043 of 87,361)
   * - cell area after the power recovery
     - 12,392.4 um2
     - 12,288.9 um2
   * - setup at the slow corner, hold at the fast corner (flow's estimate)
     - +45.4 ps, +8.7 ps
     - +45.5 ps, +7.8 ps
   * - hold buffers inserted at global route
     - 147
     - 202
   * - ``clk`` at SS on the global routes: registers, skew
     - 358.6 to 428.3 ps, 69.8 ps (trial tr3 of run 25, the same flow on the same placement)
     - 367.2 to 461.5 ps, 94.3 ps
   * - ``clk`` at TT and FF: registers, skew
     -
     - 275.7 to 354.8 ps, 79.0 ps; 221.7 to 296.1 ps, 74.5 ps
   * - ``clk_media`` at SS: insertion, skew
     -
     - 88.4 ps, 3.9 ps
   * - ingress inputs to port registers, SS (at least +38.5 ps)
     - +49.0 ps
     - +47.7 ps
   * - ``m_axis_tready`` budget used at SS (at most 472 ps)
     -
     - 427.6 ps

The clock, port and utilization figures of the trial come from ``make layout-checks`` on its global-route database (``LAYOUT_DB=.../5_1_grt.odb``), which failed on the clock report at SS. Run 28's own global-route database was not measured so; the comparison is trial tr3 of run 25 (runs/25-tree-and-chain-trials.rst), whose placement and flow were those of run 28.

With the mode off the placement is that of release 1.1 in shape: the media capture goes back by its pins, ``clk_media`` has 88.4 ps of insertion, and the wire, the routing usage, the SLVT share and the cell area fall, at the same setup figure and with the ingress check above its floor. Congestion does not call for the mode here: release 1.1 routed with no overflow on a placement that the mode had left uninflated, and the trial has no overflow on any layer. But the clock tree that the flow's tree step builds on that placement is worse: on the global routes at SS its latest register is 33.2 ps later and its skew 24.5 ps larger than tr3's (461.5 against 428.3 ps, 94.3 against 69.8 ps). The global routes read the clock later than sign-off's extraction (tr3's placement and tree gave 386.1 ps and 63.4 ps of skew at sign-off in runs 27 and 28), so the trial's sign-off figures are unknown, but a skew that large at this stage is unlikely to come under the recovery's 70 ps. The tree step's changes of release 1.2 were tuned on the placement with the mode on; the late groups of the trial were not looked into.

Not run
-------

The trial was not routed in detail and not signed off, and the hold-buffer count by class was not run on it. The change is not in release 1.2. Taking it into a release needs the clock tree reworked for that placement first, judged at the tree stage and at global route with the clock report at SS, TT and FF, then the ingress check and sign-off.
