Run 05: clock tree and routing of the run-01 netlist
====================================================

To learn the later stages while the RTL changed, the placed database of run 01 (commit 0648924) was taken through the clock tree, global route and detailed route with the clock-tree and routing hooks as they stood while commit 0ba1d11 was prepared, on eight threads. It is a trial on a netlist that no longer exists in the repository, so none of its figures stands for the current design.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Slow setup WNS / TNS (ps)
     - Hold WNS at both corners (ps)
   * - Placement
     - about 10 min
     - 2.0 GB
     - -16.1 / -62.2
     - -8.0 (fast, before the tree)
   * - Clock tree and repair
     - 11 min 28 s
     - 2.2 GB
     - -25.7 / -92.0
     - 0.0
   * - Global route and repair
     - 17 min 40 s
     - 3.2 GB
     - -41.2 / -256.0
     - 0.0
   * - Detailed route
     - 1 h 20 min
     - 36.7 GB
     - not measured
     - not measured

Global route had no overflow on any layer, and the layers are lightly used::

   M2  30.69%   M3  29.40%   M4  21.22%   M5  11.78%   M6  6.54%   M7  1.62%
   Total        17.69%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 776194 um

The router finished with no violation after its iterations (2,331 at 70% of the first pass, 7 in the last), 620,657 um of wire and 966,848 vias, and found no antenna violation::

   [INFO DRT-0199]   Number of violations = 0.

Every failing setup endpoint after the tree (8) and after global route (11) is ``u_interpolator -> u_interpolator``, the one-cycle multiply of run 01 from ``difference_1[5]`` to ``product_2[39]``, which run 02's RTL splits over two cycles. Detailed routing took 36.7 GB, so at this size only one detailed route can run on the machine at a time.

Not run: timing after detailed route, fill, the final report, GDS and sign-off.
