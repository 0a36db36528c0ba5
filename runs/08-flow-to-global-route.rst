Run 08: the current flow through global route
=============================================

The flow of commit 0ad5cb6 (scan_out buffers at the stitching, design repair with 20% slew and 10% capacitance margin, the frozen outline) ran from synthesis through global route in the variant ``run07`` of the build folder, on eight threads, to see what the two flow changes do before a full run. It stopped there by plan: detailed routing (about 1 h 45 min and 38 GB in run 06) and sign-off did not fit in the session, so nothing of it is signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06 (no margins)
     - Run 08
   * - Slew nets repaired at placement
     - not counted
     - 281 misses found, 594 buffers on 273 nets, 89 cells resized
   * - Hold buffers after the tree
     - 14,701
     - 14,238
   * - Slew nets repaired at global route
     - not counted
     - 22 misses found, 33 buffers
   * - Global route
     - no overflow, 17.42%
     - no overflow, 17.43%, 788,144 um
   * - Setup at global route, slow corner (``make stage-timing``)
     - +25.0 ps, read on a trial of run 06's netlist and flow whose global-route report equals run 06's; run 06's own database was not read at this stage
     - +37.9 ps, no failing endpoint at either corner
   * - Hold at global route, both corners
     - no failing endpoint
     - no failing endpoint

The stitching reported 13,484 flops in 16 chains and 22,206 um of chain wire. Whether the margins clear sign-off's slew check after detailed routing and extraction is not known until the run is finished.
