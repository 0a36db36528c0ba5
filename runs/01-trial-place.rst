Run 01: first synthesis and placement
=====================================

The full-size RTL at ``LANES = 8`` was synthesized at 909 ps and placed on the planned floorplan (flow and RTL at commit 0648924, eight threads). The outline, macro row, pins and power grid came out as planned, and only the interpolator's multiplier missed timing.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
     - Synthesized cells
     - Area (um2)
   * - Time base
     - 5,000
     - 17,294
     - 2,137
   * - Lookup lanes (8)
     - 28,000
     - 44,800 (5,566 to 5,638 each)
     - 5,680
   * - Window store
     - 3,000
     - 5,054
     - 674
   * - Interpolator
     - 3,000
     - 4,593
     - 541
   * - Egress formatter
     - 3,000
     - 4,201
     - 660
   * - Partial-sum tables
     - 2,000
     - 3,995
     - 440
   * - Ingress parser
     - 3,000
     - 2,583
     - 328
   * - Sequencer
     - 1,500
     - 1,572
     - 177
   * - Media capture, reset synchronizers, top
     - 300
     - 390
     - 59
   * - Total
     - 50,000
     - 84,476
     - 10,408

There are 13,696 flip-flops (all DFFHQNx1 LVT) and 51 ICGx1 LVT clock gates. The time base is 3.5 times its estimate. Beside the eight accumulators it has eight copies of the stamp examination (two 32-bit subtractors and range checks each). Its area was not broken down further. The lanes' window buffers (three 256-bit words each) are a third of the flip-flops. SLVT cells are 23% of the netlist after synthesis and 17.6% after placement, against the limit of 35%.

Kit-update census at synthesis: no SLVT flip-flop, latch or clock gate, and 686 AOI or OAI gates of four or more inputs (0.8% of cells): OAI22x1 255, AOI211x1 189, AOI22x1 134, AOI221x1 108. The platform already bars A2O1A1I and O2A1O1I. After placement 674 remain.

Floorplan and placement
-----------------------

The core is 278.640 x 185.760 um (51,760 um2), the die 282.960 x 190.080 um, at 53.1% utilization from the synthesized area and 55.2% once placed. The macro row sits flush with the north edge in MY/R0 pairs, with channels of 24.368 and 24.368 um (window) and 14.816 and 15.140 um (table). 13,611 flip-flops were swapped for SDFHx1 by the scan script, with SE on ``scan_en``. The flow check found no miss in 31 items.

.. image:: 01-trial-place.png

Timing at the slow corner, ideal clocks::

   slow  setup WNS    -16.1 ps  TNS      -62.2 ps      10 failing endpoints
   fast  hold  WNS     -8.0 ps  TNS     -182.6 ps      53 failing endpoints
   u_interpolator -> u_interpolator                    10 endpoints, worst -16.1 ps

The worst path runs from ``u_interpolator/fraction_1[9]`` to ``product_2[39]`` through 28 cells of the 25 x 17-bit product, arriving at 869.3 ps against 853.2 ps required. Every other group has slack: time base +15.5 ps, lanes +40.4 ps, ``s_axis_tready`` +55.2 ps, ingress inputs +155.8 ps, table SRAM to lane (stage R) +171.5 ps. Hold is not repaired before the clock tree.

Diagnosis and next step
-----------------------

The WNS is within 5% of the period, so the trial target is met, but the multiply is the one path with no margin for the tree and the wires. The next RTL round splits the product over two cycles, where the interpolator has eight cycles in every 136. It also adds a synchronous reset to the data registers, which the first RTL left out, and shares the time base's stamp examination between streams.

While running, four flow settings changed: soft channel blockages in place of 30% partial ones (detailed placement failed on 1,124 cells), a 40 x 45 um legalizer reach (a repair buffer landed on a macro), ``scan_en`` bounded at 5 ns in the flow's own mode (it made 1,932 of 1,942 failing endpoints at 909 ps), and M2 as the lowest routing layer, since M1 holds the cell pins.

Not run: clock tree, routing, IR drop and sign-off.
