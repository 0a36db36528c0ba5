Run 02: second RTL round, placed
================================

The RTL of commit 34a3242 (reset on every register, two-stage multiply, shared stamp examination) was synthesized and placed with the flow of commit 0648924, on six threads. Setup is met at the slow corner with ideal clocks, and the floorplan check passes all 31 items.

Synthesis gave 91,829 cells and 27,751 um2 with the macros (10,550 um2 of standard cells), and 13,484 flip-flops after the scan swap. The increase over run 01 is the reset gate in front of every data flip-flop. The kit-update census at synthesis is 1,267 banned gates (1.4% of cells), mostly AOI211x1 (829) and OAI22x1 (223), and no banned sequential cell. SLVT cells are 25.9% of the synthesized netlist and 20.6% of the 81,060 placed cells (limit 35%).

The core is 281.880 x 187.920 um at 52.9% from the synthesized area. Channel widths are 25.448 and 25.448 um (window) and 15.356 and 15.680 um (table).

.. image:: 02-trial-place.png

Timing at the slow corner, ideal clocks::

   slow  setup WNS    +49.0 ps  TNS        0.0 ps       0 failing endpoints
   fast  hold  WNS     -7.9 ps  TNS     -197.9 ps      56 failing endpoints

The worst setup path is now lane stage A, from ``g_lane[4].u_lane/byte_index[1]`` through the 32:1 chunk select to ``index_a[0][0]``, at 809.2 ps against 858.2 ps required. Its byte index fans out to 53 loads behind one BUFx10, and one leg crosses a long wire behind a BUFx24 (126 ps in the next gate). The interpolator, which missed by 16.1 ps in run 01, is no longer among the worst paths.

Before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
     - Run 02
   * - Synthesized cells
     - 84,476
     - 91,829
   * - Slow setup WNS (ps)
     - -16.1
     - +49.0
   * - Worst group
     - interpolator multiply
     - lane stage A
   * - Fast hold WNS before the tree (ps)
     - -8.0
     - -7.9

Not run: clock tree, routing and sign-off. Hold is repaired after the tree.

Flow check
----------

``make flow-check`` holds the placed database to the floorplan and scan targets: outline, utilization, macro row, orientation, grid and channels, keep-outs, pin sides, routing layers, scan flops and clock gates, supply connections, grid continuity and legal placement. It passes all 35 items on run 02. It was seen failing on bad copies of the database: a narrowed core with one ingress pin moved to the wrong edge gave four misses (utilization 59.5%, aspect 1.3385, row does not fit, ``s_axis_tdata[0]`` on the wrong edge), and a copy with one buffer's VDD pin cut gave ``MISS supply pins 1 cell or macro supply pins off a supply net``. Before the detailed-placement hook ran ``global_connect``, the check found 7,450 supply pins of repair buffers off their nets, and that is why the hook exists.
