Run 10: closure, from a clean checkout to SIGNOFF PASS
=======================================================

``make signoff FLOW_CORES=12 SIGNOFF_CORES=8`` ran on a clean clone of commit 0685f6e, with its own empty ``build/`` folder. The flow went from synthesis to GDS in 1 h 38 min (12:47 to 14:25 on 2026-12-26), and the closure check (``signoff run --only slack,electrical``) on the variant ``base`` then failed only because two rows of the pending list had nothing left under them. With those rows and the VSS drop row removed (commit fea56ea; the ir check had passed on the same database beforehand), ``make signoff`` ran again in the same clone, with every flow stage up to date: the closure check passed, so the ECO stage did not run, and the project's own checks passed on ``base``. The whole sign-off gave::

   SIGNOFF FAIL dsd2pcm (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``record`` failed because runs/signoff.csv still held run 06's figures (setup slack 14.2 ps, 91,821 synthesized cells, and no ``core_aspect``). ``signoff run signoff/dsd2pcm.toml -D variant=base --record`` on the same build then wrote runs/signoff.csv; its verdict is under "Record" below. ``lock`` reads as not applicable in the clone, which has no copy of the locked limits beside it; the continuous integration compares them.

.. image:: 10-closure-routing.png

The routed block. The macros and the logic band are placed as in run 06. At a placement density of 0.50 the logic spreads further west and east than in run 06, but the south-west corner of the core and a strip along the south-east edge still hold no logic.

.. image:: 10-closure-congestion.png

The flow's routing-congestion picture. As in run 06 the map reads full over the macros, where M1 to M4 are blocked; in the band the densest areas are again the channel mouths and the lanes under the table pairs. Global routing had no overflow on any layer.

.. image:: 10-closure-ir-vss.png

Sign-off's VSS drop map (``scripts/ir_picture.py --supply 0 --limit 17.5``, from ``ir/VSS.voltage.csv`` of the sign-off run): the worst drop of the cell pins in each 1.6 um bin, dark at none, bright at 17.5 mV (2.5%). The drop rises towards the east end, past the last VSS feed column, and is worst at table SRAM T3's supply pin.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - What it gave
   * - Synthesis
     - 2 min 45 s
     - 0.9 GB
     - 93,977 cells
   * - Floorplan, macros, taps, grid
     - 1 min 17 s
     - 1.2 GB
     - core 281.88 x 187.92 um, die 286.20 x 192.24 um (floorplan database identical to run 09's trials)
   * - Placement and its repair
     - 7 min 35 s
     - 2.0 GB
     - density 0.50
   * - Clock tree, scan stitch, repair
     - 12 min 16 s
     - 2.0 GB
     - 16 chains (45,776 um of chain wire, estimate), 3,857 hold buffers
   * - Global route and repair
     - 9 min 9 s
     - 3.2 GB
     - no overflow, 17.60% of the M2 to M7 resources used, 796,427 um; setup +45.7 ps at SS
   * - Detailed route (12 threads)
     - 58 min 38 s
     - 40.5 GB
     - 0 violations after 10 passes, 639,774 um of wire, 961,793 vias, 0 antenna violations
   * - Fill cells, final report, GDS
     - about 6 min
     - 3.8 GB
     - 6_final.odb, 6_final.gds

Global route, by layer::

   M2  33.37%   M3  28.67%   M4  23.20%   M5  8.23%   M6  6.57%   M7  1.21%
   Total        17.60%             0 /  0 /  0

The closure check on ``base``::

   PASS  slack        36 of 36 items passed
   figures: period_ns=0.909 setup_slack_ns=0.045548 hold_slack_ns=0.006904

Each failing class of run 06, before and after
----------------------------------------------

Each figure after is from run 10's sign-off on ``base`` unless the row says otherwise; each figure before is from run 06 (commit c11f214).

.. list-table::
   :header-rows: 1

   * - Class
     - Run 06
     - Run 10
     - Cause and fix
   * - Slew
     - 151 pins over 320 ps at SS, 222 at FF; worst 406 ps (SS), 425 ps (FF)
     - 0 pins over at any corner; worst 266.2 ps at SS (``u_table_store/_6036_/A1``), 201.7 ps at FF
     - Two large drivers, each accepted at placement, spanned the table store's and the egress's select nets (102 and 86 loads over about 40 um, run 09). The flow's constraints now cap the fanout at 32 for repair, and design repair works with slew and capacitance margins of 20% and 10% (flow commits 0fd6441, 551faaa).
   * - Capacitance
     - no pin over
     - no pin over; worst 14.5 fF of 23.04 at FF (``u_egress/_4330_/Y``)
     - as above
   * - Port buffers
     - 15 ``scan_out`` ports driven straight by a flop
     - every port buffered (``port_buffers``: 0 ports meet logic with no buffer)
     - The stitching joined the scan ports after the flow had buffered the ports. It now puts a buffer beside each ``scan_out`` pin and, since commit 0685f6e, beside each ``scan_in`` pin. In the first try of this flow (commit 71bd716) ``scan_in[15]`` still met its first flop directly, which the closure check found.
   * - IR drop
     - VSS 2.62% (18.4 mV), VDD 1.73%, at 79.6 mW
     - VSS 1.46% (10.2 mV, T3's supply pin), VDD 1.02% (7.13 mV, SRAM clock buffer ``clksram_2_top``), at 80.15 mW; estimates, since the SRAMs' power rests on typical-only views
     - The east end of the block lies 41 um past the last VSS feed column of the 50 um bump pattern, so its current crossed the M8/M9 mesh sideways. The mesh straps now stand every 5.4 um instead of 10.8 um (commit 99d4c3f); the feed points are unchanged. The margin left (1.04 points on VSS) is for the kit update's higher switching power.
   * - Hold buffers
     - 14,701 of 99,327 placed instances
     - 4,086 in the final database (``make hold-buffers``)
     - See "Hold buffers" below.
   * - Hold slack at FF
     - +3.4 ps
     - +6.9 ps (``s_axis_tdata[41]`` into ``u_ingress/port_data[41]``), same in both modes; scan hops no worse than +26.5 ps at SS
     - Functional paths keep a 15 ps repair margin; see below.
   * - Clock ``clk`` at SS (project clock report)
     - insertion 379.4 ps, skew 78.7 ps
     - latest register 388.4 ps, mean 356.4 ps, skew 66.1 ps; at FF 240.0 ps, skew 47.2 ps
     - See "Clock tree" below. Skew came down by 12.6 ps; the latest arrival went up by 9.0 ps.
   * - Setup at SS
     - +14.2 ps (lane 6 stage A)
     - +45.5 ps (input port ``s_axis_tdata[38]`` into ``u_ingress/port_data[38]``); lanes no longer the worst
     - Eight copies of the byte index in each lane (commit 46567a2) and a 45 ps setup repair margin (commit 41e4830).
   * - Kit-update forecast, setup at SS
     - -12.7 ps (on run 06's database)
     - +37.7 ps (on run 10's database)
     - See "Kit-update forecast" below.
   * - Placement density
     - 0.60
     - 0.50
     - Judged at global route in run 09: +25.6 against +20.7 ps of setup and 17.64% against 17.91% of routing resources, at the same margin.

Hold buffers
------------

``make hold-buffers`` follows each hold buffer (an instance named ``hold<N>``) through any further hold buffers to the pins its chain feeds. On run 10's final database:

.. list-table::
   :header-rows: 1

   * - End of the chain
     - Mode that times it
     - Buffers
   * - ``SI`` of a scan hop whose two flops hang on different clock leaves
     - shift
     - 3,816
   * - ``SI`` of a scan hop on one clock leaf
     - shift
     - 0
   * - ``SI`` of the first flop, from a ``scan_in`` port
     - shift
     - 18
   * - Other logic (gates ahead of a register or an SRAM pin)
     - func (and capture)
     - 173
   * - Other logic and a scan hop (a flop output that feeds both)
     - both
     - 74
   * - ``D`` of a flop
     - func (and capture)
     - 5
   * - Total
     -
     - 4,086

The hold slack before repair, at the tree stage (``repair_timing`` in the post-tree hook, the flow's own mode, both corners loaded):

.. list-table::
   :header-rows: 1

   * - Repair pass
     - Margin
     - Endpoints short
     - Worst before
     - Buffers inserted
   * - Every path
     - 5 ps
     - 1,350
     - -67.9 ps (``u_time_base/g_stream[5].rate[3]/SI``)
     - 2,180
   * - All but the scan hops on one clock leaf
     - 15 ps
     - 2,113
     - +5.0 ps
     - 1,217
   * - Global route: all but the scan hops on one clock leaf
     - 15 ps
     - 439
     - +5.2 ps
     - 431

Cause: in run 06 the chains were stitched before the tree, in rings around the scan pins, so most hops joined flops on different clock leaves, and every path got the 15 ps margin on top of the 8 ps hold uncertainty at FF. The chains are now stitched after the tree with each clock leaf's flops kept together (run 09, trial h2). A hop between two flops on one leaf shares its clock path up to the last buffer, and in the final database no hold buffer sits on any of the 11,266 such hops. The 2,538 hops across leaves and from the ports see the skew between leaves, which the routed clock wires change. In the first try of this flow (commit 71bd716), which gave them the 5 ps margin too, one such hop (lane 7 to lane 5) missed hold at FF by 2.0 ps at sign-off; repair's messages there reported 2,950 hold buffers inserted in all. Since commit 0685f6e these hops get the functional 15 ps: repair's messages report 3,829 inserted (the final database holds 4,086 instances named ``hold<N>``; the difference from the messages was not traced), and the worst hop is at +26.5 ps (SS). What remains is one or two buffers on most cross-leaf hops; a margin between 5 and 15 ps for them, or fewer leaf changes per chain, would take some of these away (not tried). The cells that repair may use were not changed: the delay cells of the ``*xp*`` family stay barred by the platform's list.

Clock tree
----------

The tree uses BUFx16f, with the far-register branches of ``flow/clock_tree.tcl`` given up to two extra buffers, and the SRAM clock pins hung on the register tree after the builder (commit 900bfb6; trials in run 09). The project clock report (``make layout-checks``) on run 10's final database:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` registers: earliest .. latest, mean
     - Skew
     - SRAM clock pins ahead of their first capturing register
   * - SS
     - 322.3 .. 388.4 ps, mean 356.4 ps
     - 66.1 ps
     - 30.4 to 52.9 ps
   * - TT
     - 240.6 .. 292.2 ps, mean 266.1 ps
     - 51.6 ps
     - 19.4 to 35.4 ps
   * - FF
     - 192.8 .. 240.0 ps, mean 216.5 ps
     - 47.2 ps
     - 11.4 to 25.8 ps

Where the remaining skew arises was read on run 09's tree-stage databases, not on this one. ``clk_media`` has 76.5 ps of insertion and 3.1 ps of skew at SS. Sign-off's port skew for ``clk`` is 28.4 ps at SS (at most 45.5).

Kit-update forecast
-------------------

``make kit-forecast`` on run 10's final database: the kit's extraction rules, and the same rules with M2 to M7 coupling and ground capacitance times 1.10 (``scripts/kit_capacitance.py``), each timed in the functional mode, one corner per session.

.. list-table::
   :header-rows: 1

   * - Figure
     - Kit rules
     - Raised capacitance
   * - Setup, SS
     - +45.5 ps
     - +37.7 ps
   * - Hold, SS
     - +26.5 ps
     - +25.6 ps
   * - Setup, FF
     - +159.6 ps
     - +153.1 ps
   * - Hold, FF
     - +6.9 ps
     - +7.1 ps

The worst setup path is the same under both rules: ``s_axis_tdata[38]`` into ``u_ingress/port_data[38]``, a port path from the west edge, 7.8 ps slower with the raised capacitance. The forecast times the routed wires of today's database; the ECO will also add cells and change some routes. Its figures come from the flow's own extraction, not from sign-off's.

ECO stage
---------

The base run left no miss, so ``make signoff`` did not run the ECO stage. Its first launch, by the first try of ``make signoff`` on this clone, stopped at once on a bracketing error in the new port test (``invalid character "]"`` at line 85 of ``flow/eco_repair.tcl``); the corrected test (commit fea56ea) was run on run 10's database up to its port step, and found no port to buffer. The stage's detailed route with the DRT-1231 fix of commit fb5e28a has still not been run to its end.

Record
------

``signoff run signoff/dsd2pcm.toml -D variant=base --record`` on the same build (15:14 to 15:49), with the locked limits beside the clone::

   SIGNOFF PASS dsd2pcm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_instant_cycles=2223 synth_cells=93977 die_area_um2=55019 core_area_um2=52971 cell_area_um2=12656 wire_length_um=6.3977e+05 power_mw=80.148 period_ns=0.909 setup_slack_ns=0.045548 hold_slack_ns=0.006904 timed_endpoints=58764 exceptions=8 excepted_endpoints=144 max_delays_ns=55.198 instants_per_second=4.9488e+05 core_aspect=1.5

The figures are those of the ``make signoff`` run above; runs/signoff.csv now holds them. Run 11 repeated ``make signoff`` from a new clone against them.

Not run
-------

The ECO stage through detailed routing; a hold count by sign-off mode from sign-off's own timer (the table above classes the buffers by the pin they feed).
