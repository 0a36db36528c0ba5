Run 25: clock tree and scan chain trials at the tree stage and global route
==========================================================================

The trials ran on 2026-12-28 from one placed database of the RTL with the SRAM clock gates (commit afad256, variant ``t1``, synthesis to placement at 8 threads), each through the tree stage and global route at 3 or 4 threads in a build of its own. Figures at the tree stage rest on placement estimates, those at global route on the global routes. SRAM clock figures rest on the typical-only SRAM views and are estimates.

Scan chains and hold margin
---------------------------

The hold margin for scan hops was measured first, on run 23's first closure at FF: the hold slack of every scan hop at global route (the global-route database with global-route parasitics, in the flow's mode, with ``scan_en`` free), against sign-off's own hold slack of the same capture pin in its ``shift`` and ``func`` runs on the final database with its FF extraction. Every SI pin matched.

.. list-table:: Change of hold slack from global route to sign-off at FF, ps (run 23, first closure)
   :header-rows: 1

   * - Class
     - Paths
     - Mean
     - Worst
     - 99th percentile
   * - scan hop on one leaf
     - 11,305
     - -0.65
     - -7.78
     - -2.87
   * - scan hop between leaves of one parent buffer
     - 292
     - -0.68
     - -6.13
     - -4.74
   * - scan hop between other leaves
     - 2,191
     - -0.20
     - -16.02
     - -8.25
   * - from a ``scan_in`` port
     - 16
     - -3.49
     - -20.40
     -
   * - flop data pin
     - 13,802
     - -1.93
     - -20.69
     - -10.97
   * - SRAM input
     - 1,616
     - -9.00
     - -40.75
     - -29.69

Hops between leaves of one parent buffer now get a margin of 10 ps, the larger worst loss of the one-leaf and one-parent classes plus 2 ps, since the new stitching makes that class about three times larger. Hops between other leaves and from the ports lost up to 16.0 and 20.4 ps and keep the functional 15 ps. An SRAM input repaired to exactly 15 ps could lose more than that (up to 18.7 ps among the inputs near the margin), which the functional margin does not cover; sign-off has found no such miss so far, and the margin stays as it is.

The chains now take whole groups of the leaves below one parent buffer and enter each leaf once. On the same tree (the ordering alone, run on the built tree of run 23) the crossings went from 2,191 hops between other leaves and 292 between leaves of one parent to 136 and 955, with 1,071 of 1,089 leaves entered once, for 49.2 mm of chain wire against 45.0 mm. The chain ends lie further from their ports: 9 to 183 um (median about 60 um) against 15 to 60 um.

.. list-table:: Hold buffers by class (``make hold-buffers``)
   :header-rows: 1

   * - Class
     - Run 23 base, global route
     - Trial, tree stage
     - Trial, global route
   * - scan hop between other leaves
     - 3,691
     - 191
     - 207
   * - scan hop between leaves of one parent
     - 123
     - 51
     - 77
   * - scan hop, also feeding other logic
     - 203
     - 10
     - 12
   * - ``scan_in`` port
     - 16
     - 17
     - 17
   * - other logic
     - 1,169
     - 1,519
     - 1,682
   * - all
     - 5,256
     - 1,833
     - 2,040

The scan shift simulation passed on a netlist written from the trial's global-route database, all 16 chains. Lockup latches were not used: a DLLx1 has three times a hold buffer's area and adds a clock pin that toggles every cycle, and after the new stitching only 10 hops carry four buffers or more. This trial ran with the tree step of release 1.1, which did not yet know the SRAM gates, so its clock figures are not judged here.

Clock tree
----------

.. list-table:: Clock tree trials, SS
   :header-rows: 1

   * - Trial
     - Change and reason
     - Result
   * - tr1
     - clock gates at the centroid of their registers, the SRAM gates' clock pins off the tree, ``-balance_levels``
     - ``-balance_levels`` is obsolete in this OpenROAD (CTS-0132) and does nothing. The stage stopped in the SRAM step: no register tree net brought the first pair in time, since the wrapper's ICGx1 took about 130 ps more than a buffer to drive the macro's 25 fF clock pin.
   * - scratch
     - every gate hung on a register tree net near it, without the tree builder's gate tree
     - dropped: 348.1 to 506.7 ps, skew 158.7 ps. Taps 40 to 60 um off the trunk gave 50 to 90 ps of slew at the gates.
   * - tr2
     - SRAM gates sized to ICGx4 by their macro pins, no dummy loads, far groups left on their leaf unless a branch brings them closer
     - tree stage 342.9 to 432.5 ps (mean 378.2, skew 89.6 ps, 83.6 ps without the ingress port registers); global route 353.9 to 448.4 ps, skew 94.6 ps (release 1.1 at global route: 382.7 to 472.2 ps, skew 89.6 ps)

At global route tr2 gave setup +45.5 ps at SS with no failing endpoint, hold +13.5 ps at FF, the ingress port check +50.3 ps (at least +38.5), no overflow and 20.11% routing usage (release 1.1: 17.62%, not looked into). Its clock network drew 14.1 mW at SS on the default activity (release 1.1: 15.5 mW on the same basis). Every SRAM clock pin came in ahead of its first capturing register at SS, TT and FF. The tree has 1,303 buffers, no dummy loads (958 in release 1.1) and 22 one-stage delay chains ahead of gates that the tree builder brought in 10 to 26 ps early. The clock of ``clk_media`` grew from 82 to 85 ps to 129 to 147 ps with 17.7 ps of skew, which was not looked into.

Both clock targets are missed in tr2. The two latest groups, the rate registers of time-base streams 1 and 5, arrive 54 and 56 ps after the mean behind two delay buffers that the tree builder put ahead of their gates. Bypassing every such buffer whose registers all arrive more than 15 ps after the mean gave 342.9 to 408.9 ps and 66.0 ps of skew on tr2's built tree in a scratch session on placement estimates. That rule is now part of the tree step and was next run through the whole stage.

Whole tree stage and global route with every change (tr3)
---------------------------------------------------------

Trial tr3 took the same placed database through the tree stage and global route with the flow of commit d329df3: the SRAM gates, the gates at their registers' centroids, no dummy loads, the bypass of late delay buffers, the chains by clock leaf with the 10 ps margin for one-parent hops, and the power recovery on the global routes. The stage bypassed five delay buffers of the tree builder (``delaybuf_11_clk`` ahead of 681 registers among them) and put one-stage delay chains ahead of 20 gates that came in 12 to 25 ps early, each now within 12 ps of the mean. It took 22 minutes for the tree step and 53 minutes to global route at 3 threads.

.. list-table:: Clock report of tr3, ps (the tree stage on placement estimates, global route on the global routes)
   :header-rows: 1

   * - Corner and stage
     - Registers
     - Mean
     - Skew, all registers
     - Ingress port registers against the mean
   * - SS, tree stage
     - 348.9 to 407.8
     - 378.0
     - 58.9
     - -22.8
   * - SS, global route
     - 358.6 to 428.3
     - 391.0
     - 69.8
     - -22.0
   * - TT, global route
     - 264.7 to 329.0
     - 292.1
     - 64.3
     - -13.0
   * - FF, global route
     - 211.3 to 274.8
     - 237.8
     - 63.5
     - -9.1

At global route the skew meets its 70 ps target at SS and the latest register misses 400 ps by 28.3 ps. Release 1.1 went from 472.2 ps at global route to 433.9 ps at sign-off on the same clock report, so the final database is expected near 390 ps, which run 26 measures. The latest group is the free-running one (3,205 registers, 361.5 to 407.8 ps at the tree stage), whose leaves the tree builder balances among themselves. Every SRAM clock pin comes in 25.6 to 58.8 ps ahead of its first capturing register at SS, TT and FF.

The recovery swapped 14,315 of 15,996 SLVT cells for their LVT twins and took 5,457 cells one size down: SLVT fell from 18.26% to 1.92% and the cell area from 12,473.0 to 12,435.0 um2 (release 1.1: 12,715.4 um2 at sign-off), with setup at +45.0 ps at SS and hold at +7.4 ps at FF after it. The port check gave ingress +49.0 ps (at least +38.5 ps), ``m_axis_tready`` 411.9 of 472 ps, and egress +227.7 ps. Hold buffers at global route:

::

   hold buffers: 1324 in 5_1_grt.odb
     other logic                                1061
     scan hop, two leaves                        163
     scan hop, one parent                         76
     other logic + scan hop, two leaves            9
     scan_in port                                  9
     sram                                          5
     flop D                                        1

The scan-hop classes come to 248 buffers, against 4,017 in release 1.1's base at sign-off.
