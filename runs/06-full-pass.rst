Run 06: first full pass, from a clean checkout to a whole sign-off verdict
=========================================================================

``make signoff`` ran once on a clean clone of commit c11f214 (RTL of commit 34a3242), with its own empty ``build/`` folder, eight flow threads and eight sign-off cores. It built dsd2pcm from synthesis to GDS, ran the project's own checks on the final database and netlist, and then ``signoff run signoff/dsd2pcm.toml`` over both modes (``func``, ``shift``) and the three corners. The whole target took 3 h 11 min (03:14 to 06:25).

Verdict: ``SIGNOFF FAIL dsd2pcm (not signed off): 26 passed; failed: ir, electrical, record``. Each failure is in the pending list of the sign-off configuration, apart from ``record`` (see below).

.. image:: 06-full-pass-routing.png

The routed block (the flow's final routing picture, shrunk by ``scripts/record_pictures.sh``): the eight SRAMs along the north edge in facing pairs with their channels, the logic band below them, data pins on the west and east edges, clock, reset, media and scan pins on the south edge. The south-west and south-east corners of the core hold no logic: the placer packs the cells at a density of 0.60 around the band.

.. image:: 06-full-pass-congestion.png

The flow's routing-congestion picture of the same database. Over the macros, where M1 to M4 are blocked, the map reads full. In the logic band the densest areas are the mouths of the four channels and the lanes under the table pairs. Global routing had no overflow on any layer.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - What it gave
   * - Synthesis
     - 2 min 38 s
     - 0.5 GB
     - 91,821 cells
   * - Floorplan, macros, taps, grid
     - about 1.5 min
     - 1.2 GB
     - core 281.88 x 187.92 um at 52.9%, die 286.20 x 192.24 um
   * - Placement and its repair
     - about 12 min
     - 2.1 GB
     - 81,060 cells placed
   * - Scan stitch, clock tree, repair
     - 7 min 28 s
     - 2.1 GB
     - 16 chains, 14,701 hold buffers (mostly on scan hops)
   * - Global route and repair
     - 11 min 10 s
     - 3.2 GB
     - no overflow, 17.42% of the M2 to M7 resources used, 787,982 um
   * - Detailed route
     - 1 h 44 min 39 s
     - 38.3 GB
     - 0 violations, 630,812 um of wire, 975,166 vias, 0 antenna violations
   * - Fill cells, final report, GDS
     - about 8 min
     - 3.7 GB
     - 6_final.odb, 6_final.gds

The kit has no antenna rules (sign-off's ``antenna`` is not applicable) and the flow's antenna check on the routed database found no violation. The platform has no metal-fill configuration, so the fill step only adds filler and decap cells.

Global route, by layer::

   M2  29.92%   M3  28.96%   M4  21.20%   M5  11.08%   M6  6.36%   M7  2.04%
   Total        17.42%             0 /  0 /  0

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Limit
   * - Setup slack, ``func``, SS / TT / FF
     - +14.2 / +112.2 / +152.3 ps
     - at least 0
   * - Hold slack, ``func``, SS / TT / FF
     - +26.2 / +13.5 / +3.4 ps
     - at least 0
   * - Setup slack, ``shift``, SS
     - +4,568 ps
     - at least 0
   * - Slew, every corner and mode
     - 151 pins over at SS, 153 at TT, 222 at FF; worst 406 ps (SS), 425 ps (FF)
     - 320 ps (Liberty)
   * - Port buffers
     - 15 ``scan_out`` ports without one
     - every port
   * - IR drop, VSS / VDD
     - 2.62% (18.4 mV) / 1.73% (12.1 mV)
     - 2.5%
   * - Power, workload at TT
     - 79.6 mW, 57.0 mW of it in the SRAMs (estimate: typical-only SRAM views)
     - reported
   * - Instants per second
     - 494,876 (``instant_cycles`` 2,223)
     - at least 352,800
   * - Cells
     - 91,821 synthesized; 78,051 logic cells without buffers and ties; 99,327 placed
     - 150,000 logic cells
   * - Clock at the registers, SS
     - 310.5 ps mean arrival, 73.5 ps skew, 40.0 ps worst slew
     - (own checks below)
   * - DRC
     - 0 violations in 116 of the die's 580 windows (sign-off's sample), 79,079 markers in 17 rules that stock blocks break too, not judged
     - 0
   * - Routing, LVS (metal and vias traced to pins), equivalence, RTL match, gate-level bench, crossings, coverage, mutants
     - pass
     -

Paths that touch the SRAMs rest on their typical-only timing views, so their slacks are estimates; so are the power and IR figures, which take the SRAMs' power from Liberty and the specification's per-macro figures.

The ``record`` check found no row for dsd2pcm in ``runs/signoff.csv``: no run had been recorded. A second ``signoff run --record`` on the same build (started before the first had finished, on six cores) wrote the row, and ``runs/signoff.csv`` is committed with this record; its figures are those above, and its verdict was the same apart from ``record`` (``SIGNOFF FAIL``: electrical and ir).

Worst setup path (``func``, SS), stage A of lane 6: the byte index fans out through two placement buffers (45 and 32 loads) into the 32:1 select that forms ``index_a``::

   Startpoint: g_lane[6].u_lane/byte_index[0]$_SDFFE_PP0P_
   Endpoint: g_lane[6].u_lane/index_a[1][0]$_SDFFCE_PN0P_
        0.3529 ^ g_lane[6].u_lane/byte_index[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
        0.4368 v .../byte_index[0]$_SDFFE_PP0P_/QN
        0.4965 v g_lane[6].u_lane/place9860/Y (BUFx5_ASAP7_75t_L)     fanout 45
        0.5915 v g_lane[6].u_lane/place9859/Y (BUFx5_ASAP7_75t_L)     fanout 32
        0.7143 v g_lane[6].u_lane/_10857_/Y (OA211x2_ASAP7_75t_R)
        ... eight more gates of the select ...
        1.1798 v g_lane[6].u_lane/index_a[1][0]$_SDFFCE_PN0P_/D
        1.2049 ^ capture clock at index_a[1][0]/CLK
       -0.0270   clock uncertainty
       +0.0345   clock reconvergence pessimism
       -0.0185   library setup time
        0.0142   slack (MET)

Worst hold path (``func``, FF): an ingress port register, whose input budget counts from the registers' mean clock arrival::

   Startpoint: s_axis_tdata[53] (input port clocked by clk)
   Endpoint: u_ingress/port_data[53]$_SDFF_PP0_
        0.1709   input external delay (from the mean register arrival)
        0.1898 v input107/Y (BUFx2_ASAP7_75t_L)
        0.2244 v u_ingress/_3225_/Y (AND2x2_ASAP7_75t_R)
        0.2081   clock at port_data[53]/CLK
       +0.0080   clock uncertainty
       +0.0049   library hold time
        0.0034   slack (MET)

Own checks (``make signoff``)
-----------------------------

All passed on the final database of this run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Core utilization
     - 56.8% (at most 70%); cells and taps fill 38.8% of the core outside macros and halos
   * - SLVT share
     - 17.45% of 99,320 cells (at most 35%)
   * - Clock tree, SS / TT / FF
     - ``clk`` insertion 379.4 / 278.3 / 222.3 ps (at most 450), skew at the registers 78.7 / 55.3 / 44.3 ps (at most 100); ``clk_media`` 87.9 ps and 2.1 ps at SS
   * - SRAM clocks
     - every SRAM clock pin ahead of the first register that takes its read data, at every corner: by 13.4 to 39.7 ps at SS and by 0.6 to 21.0 ps at FF
   * - Scan shift simulation of the final netlist
     - 16 chains traced against the stitched order with no problem, a pattern flushed through each, 0 mismatches (``SCAN PASS``)
   * - Four-state simulation of the RTL
     - 1,133 cycles, no unknown on a control output (``FOURSTATE PASS``)
   * - Kit-update census on the final database
     - 1,252 of 99,327 standard-cell instances banned (1.26%, limit 8%): AOI211x1 (R 711, SL 116), OAI22x1 (179), AOI221x1 (SL 85), AOI22x1 (65) and others; no banned sequential cell

The SDC sets no clock-path slew limit, so no per-pin clock slew check is run beyond the worst clock slew that the clock report prints (44.1 ps at SS).

What the run asks for
---------------------

- Slew: design repair had no margin, and the extracted routes of the high-fanout select nets in the table store and the lanes are slower than repair's estimate. The flow now repairs with 20% slew and 10% capacitance margin (commit 0fd6441), and an ECO stage on this routed database (``make eco``) repairs with the same margins; its first attempt stopped in detailed routing (run 07).
- Port buffers: the scan stitching joined each ``scan_out`` to the last flop of its chain after the flow had buffered the ports. The stitching now puts a buffer beside each pin (commit 0fd6441); the ECO stage adds the same buffers to this database.
- IR drop on VSS: the worst point is table SRAM T3 by the east edge, 41 um from the nearest VSS feed column of the 50 um bump grid (the last VSS column stands at x = 234.36 um, and the next would fall outside the die). This needs a stronger grid there and a new floorplan stage; it is open.
- Hold buffers: 14,701 of the 99,327 placed instances are hold buffers, nearly one for each scan hop, because the chains are stitched by location before the tree and most hops then need one. Reordering the chains by clock leaf after the tree would remove most of them; not tried.
- No RTL change: timing met both corners with propagated clocks.
