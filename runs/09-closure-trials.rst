Run 09: closure trials at the tree stage and at global route
=============================================================

Before the closure run (run 10) we took each failing class of run 06 to its cause on the existing databases, and judged each fix at the tree stage or at global route. None of these trials was routed in detail, and none was signed off. The trials ran on eight or fewer threads beside each other; each names the database it started from.

Hold buffers
------------

Run 08's tree stage (run 06's flow with slew margins, on run 02's netlist) inserted 14,238 hold buffers. Following each buffer's output to the pin it finally feeds gives:

.. list-table::
   :header-rows: 1

   * - Pin at the end of the buffer chain
     - Hold buffers
   * - ``SI`` of a scan flop (scan hop)
     - 13,953
   * - ``D`` of a flop
     - 2
   * - Other (SRAM inputs, output ports)
     - 283

Before repair, 9,579 endpoints were short of the flow's 15 ps hold margin, by 25,905 ps in all (2.7 ps each on average, worst 71.2 ps at ``u_window_store/staging_data[249]/SI``)::

   [INFO RSZ-0046] Found 9579 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -71.245 | -25904.906 | u_window_store/staging_data[249]$_SDFF_PP0_/SI

So the margin, not a real shortfall, asked for most of the buffers, and the chain order set how many hops were short of it. The chains were stitched before the tree, in rings around the scan pins, so neighbouring flops in a chain usually hung on different clock leaves. The hold was checked in the flow's own mode, where ``scan_en`` is free and every hop and functional path is timed; we did not split the count by sign-off mode.

Fixes, each tried on run 08's placement from its tree stage:

.. list-table::
   :header-rows: 1

   * - Trial
     - Endpoints short before repair
     - Hold buffers after the tree
     - Chain wire (estimate)
   * - Run 08: chains before the tree, 15 ps margin on every path
     - 9,579
     - 14,238
     - 22,206 um
   * - h1: 5 ps margin on every path, then 15 ps on all but the scan hops
     - 5,516
     - 7,290
     - 22,206 um
   * - h2: as h1, with the chains stitched after the tree and each clock leaf's flops kept together
     - 1,572
     - 2,440
     - 47,859 um
   * - h3: as h2, with the leaves swept in 12 um rings
     - 1,465
     - 2,310
     - 55,969 um

We took h2. The scan hops now get a 5 ps hold margin and the functional paths keep 15 ps in a pass of their own (``flow/hold_repair.tcl``), because a hop's data path only gains delay when it is routed. The chain wire doubles, about 3% of the block's wire. On the netlist of run 10 the tree stage inserted 2,651 hold buffers at density 0.60 and 2,650 at 0.50, and the hold passes at global route another 167.

IR drop
-------

Sign-off's drop map of run 06 put the worst VSS point at table SRAM T3's supply pin (275.66, 147.74 um), 18.4 mV. The VSS feed points of the 50 um bump pattern end at x = 234.36 um, so the current of the east end crosses 41 um of mesh. We solved the grid with the flow's own grid solver on run 08's placement, with the feed points of the sign-off configuration, 5 mW and 3 mW per SRAM and the timer's default activity for the cells. The first attempt left the old M8/M9 pins in place, so pdngen did not redraw them; the figures below are from the corrected runs.

.. list-table::
   :header-rows: 1

   * - Grid
     - VSS at T3's supply pin
     - VSS at T2
   * - Run 06: M8 and M9 straps every 10.8 um
     - 18.96 mV
     - 14.12 mV
   * - M8 and M9 straps every 5.4 um
     - 10.59 mV
     - 7.63 mV

M8 and M9 carry no signals, so the denser mesh costs no routing. The old strap positions are kept (the pitch halves about the same offset), so the feed points of the sign-off configuration stay on their straps and were not regenerated. The worst point of these solves was the temporary scan tie cell, which drives every ``SI`` pin before stitching and does not exist in the final netlist. With the tree in place the default activity puts 136 mW in the block (against 79.6 mW of run 06's workload), and the solver then finds the worst VSS drop in the interpolator by the south edge, 40.3 mV at density 0.60 and 35.3 mV at 0.50; the workload's own activity, which sign-off uses, was not available to these solves, so whether that area becomes the hot spot is left to sign-off.

Slew
----

The 151 pins over 320 ps at SS in run 06 fall on few nets. Read on run 06's final database with its extraction at the slow corner:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Loads
     - Span (HPWL)
     - Pins over
   * - ``u_table_store/net10327``
     - ``place10328`` (BUFx10)
     - 102
     - 38.3 um
     - 56
   * - ``u_egress/_1813_``
     - ``_4522_`` (INVx13)
     - 86
     - 39.9 um
     - 54

One large driver spans each, which repair accepted at placement and which the routed wire made too slow. The remaining 41 pins (31 in lane 0, 6 in the time base, 4 placement buffers in the egress and table store) were not traced by net, because our script did not match bracketed instance names. The flow's constraints now cap the fanout at 32 for repair, next to the slew and capacitance margins of 20% and 10%.

Clock tree
----------

Run 06 had ``clk`` insertion of 379.4 ps and skew of 78.7 ps at SS. On the current flow's tree stage (run 08's placement, leaf-ordered chains, project clock report at each corner) the register clock came to 368.1 ps mean and 83.1 ps skew at SS. The mean is made of 39 ps from the pin to the root (the SDC's BUFx2 driving cell on about 52 um of wire), about 230 ps in some seven BUFx12 stages, 45 ps of the builder's latency balancing between the register tree and the separate tree it builds for the 75 clock gates, and the rest in wire, the gate and our own gate chains. The skew comes from a few small groups: 16 time-base mask registers behind up to five balancing buffers at the late end (414.6 ps), and far-register branches of ``flow/clock_tree.tcl`` at the early end (331.5 ps), which could only start from existing tree nets, a whole stage apart.

.. list-table::
   :header-rows: 1

   * - Tree stage trial
     - SS mean / skew
     - FF mean / skew
     - Clock buffers
     - Hold buffers
   * - BUFx12 (as in run 06)
     - 368.1 / 83.1 ps
     - 213.8 / 48.0 ps
     - 1,955
     - 2,440
   * - BUFx16f
     - 350.9 / 69.7 ps
     - 211.3 / 45.5 ps
     - 1,451
     - 2,780
   * - BUFx16f, far-register branches with up to two extra buffers, SRAM pairs checked at both corners
     - 352.5 / 56.5 ps
     - 212.4 / 48.0 ps
     - 1,463
     - 2,681

Run 10 takes the last row. Larger explicit sink clusters (30 within 50 um, 50 within 70 um) halved the buffer count but left the skew, and in two trials an SRAM pair came 2.7 and 4.0 ps late at FF, which the SRAM step had not checked at that corner; it now does. Moving late clock gates up the tree gave mixed results and was not taken. The SRAM pairs now come 42 to 67 ps ahead of their first capturing registers at SS, with at least 234 ps of setup slack left on the SRAM inputs at placement.

Setup margin and the kit update
-------------------------------

``make kit-forecast`` derives the kit update's extraction rules from the kit (M2 to M7 coupling and ground capacitance times 1.10) and times a routed database with the kit's rules and with the raised ones, one corner per session, in the functional mode. On run 06's database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Kit rules
     - Raised capacitance
   * - Setup, SS
     - +14.2 ps
     - -12.7 ps (1 endpoint)
   * - Hold, FF
     - +3.4 ps
     - +6.0 ps

The failing path is run 06's worst: lane 6's byte index through two placement buffers (45 and 32 loads) into the 32:1 chunk select, 26.9 ps slower with the raised capacitance. Lanes 4 and 0 follow at +2.3 to +8.7 ps on the same kind of path. The lane now keeps eight copies of the byte index, each selecting two chunk bits (commit 46567a2), which adds 320 flops and 2,156 cells to synthesis.

With the copies, the worst setup path at global route moved to the clock gate enables of the lanes and the core reset's distribution, +20.7 ps at density 0.60 with a 20 ps repair margin. Launched from late leaves (409 to 422 ps) and captured at clock gates (about 215 ps) or early leaves, these paths are set by the tree more than by their logic. Two trials from the same synthesis:

.. list-table::
   :header-rows: 1

   * - Trial at global route
     - Worst setup, SS
     - Usage M2 to M7
     - Wire
   * - Density 0.60, setup margin 20 ps
     - +20.7 ps
     - 17.91%
     - 804,962 um
   * - Density 0.50, setup margin 20 ps
     - +25.6 ps
     - 17.64%
     - 796,170 um
   * - Density 0.60, setup margin 45 ps
     - +45.2 ps
     - 17.91%
     - 804,979 um

The 45 ps margin cost 23 resized cells at global route and a few at the tree stage. At 0.50 the cells spread over the core corners that run 06 left empty. Run 10 takes both.

ECO stage
---------

Run 07 stopped in detailed routing with DRT-1231 on ``u_time_base/g_stream[0].stamp[5]/SE``. Pin access on the reproduced pre-route database found every pin reachable (0 of 340,052 standard-cell pins without an access point), and neither the flop nor its scan-enable net had been touched by the ECO. The net's kept wire ran along the pin's M2 bar and ended at x = 124.830 um, a window edge of the router's third pass, while the pin's only access point lies at x = 124.821 um, outside that window. A scan of the run-06 database found such wire ends on 20,604 nets. The stage now takes the wires off every signal net after the incremental global route and routes from the guides, as the base run does. Only pin access was run on the changed stage; its detailed route is part of the next ECO.

Not run
-------

Detailed routing, extraction and sign-off of any trial; a sign-off IR figure for the new grid; the hold breakdown by sign-off mode.
