Run 24: power by group of release 1.1
=====================================

``make power-groups`` (``scripts/power_groups.tcl`` and ``scripts/power_groups.py``, commit 8b81b54) ran on 2026-12-28 on both configurations of release 1.1, from the build folders of run 23's sign-off runs: sign-off's export of each final database, its TT extraction, its port loads and the activity of the ``workload`` run, which also sets the 909 ps period. The groups are each cell's power at TT as OpenSTA gives it on those inputs, plus the specification's 5.0 and 3.0 mW for each window and table SRAM, which sign-off adds to the Liberty power of the macros. The clock pins' share of a register's or an SRAM's internal power is what the cell draws with every other pin held still. Leakage by Vt class comes from a second session with the SS libraries and the same activity.

Both configurations add up to sign-off's ``power_mw`` exactly (80.535 and 81.034 mW, a difference below 0.001%). The script failed as intended without the activity file (``power groups: no .../activity/activity.tcl``) and on a copy of the sign-off report with ``power_mw`` raised by 5% (``the groups miss sign-off's power by -4.762%``).

.. list-table:: Power by group at TT, mW (run 23's databases)
   :header-rows: 1

   * - Group
     - Line
     - First closure
     - Kit-update ECO
   * - Clock network
     - SRAM clock pins (8)
     - 23.674
     - 23.674
   * -
     - tree buffers (1,278)
     - 6.336
     - 6.459
   * -
     - register clock pins (13,804)
     - 4.937
     - 4.937
   * -
     - branches of the clock tree step (44)
     - 0.538
     - 0.548
   * -
     - clock gates (75)
     - 0.045
     - 0.045
   * - Registers
     - internal (data), output switching, leakage
     - 2.407
     - 2.417
   * - Combinational logic
     - lanes
     - 4.485
     - 4.647
   * -
     - table store
     - 1.042
     - 1.077
   * -
     - ingress
     - 0.225
     - 0.237
   * -
     - window store, interpolator, egress, sequencer, time base, media capture
     - 0.363
     - 0.372
   * - Buffers
     - repair and port buffers (4,746 and 4,761)
     - 1.929
     - 2.011
   * -
     - clock delay chains (61) and dummy loads (958)
     - 1.035
     - 1.047
   * -
     - hold buffers (5,256 and 5,477)
     - 0.160
     - 0.178
   * - Macros
     - specification's figures
     - 32.000
     - 32.000
   * -
     - Liberty power besides the clock pins
     - 1.358
     - 1.384
   * - All
     -
     - 80.535
     - 81.034

.. list-table:: Leakage by Vt class, mW (SRAM leakage from the typical-only views, an estimate at SS)
   :header-rows: 1

   * - Class
     - First closure, SS 100 C
     - First closure, TT
     - ECO, SS 100 C
     - ECO, TT
   * - LVT
     - 0.578
     - 0.060
     - 0.578
     - 0.060
   * - RVT
     - 0.056
     - 0.004
     - 0.057
     - 0.004
   * - SLVT
     - 0.950
     - 0.158
     - 0.967
     - 0.160
   * - SRAM
     - 1.031
     - 1.031
     - 1.031
     - 1.031

The largest group that the design decides is the SRAM clock pins. The kit's SRAM views charge 1.345 pJ on each rising and each falling clock edge, enabled or not, and every SRAM sees every edge of ``clk``. The workload enables the window SRAMs in 4.8% of cycles and the table SRAMs in 53%, so most of the 23.7 mW is drawn in cycles in which the macro does nothing. That became the RTL change of commit afad256, a clock gate ahead of each macro. The next largest is the clock tree itself, 7.9 mW with its delay chains and dummy loads: 1,278 buffers, mostly on about 1,089 leaf nets of 8 to 31 flops, 958 dummy inverters that the tree builder adds to balance them, and 61 delay-chain buffers. Repair and hold buffers inside the units carry the unit's path in their names (``g_lane[5].u_lane/hold123``) and are counted with the buffers, so the release base has 5,256 hold buffers, where the count by the flat names alone gave 4,292. Register clock pins (4.9 mW) scale with the number of registers that see each edge. Leakage is 0.2 mW of the total at TT, and SLVT cells are 60% of the standard-cell leakage at SS.

Recovery trial
--------------

``flow/power_recovery.tcl`` (swap SLVT cells for their LVT twins, then cells one size down, wherever the cell and its drivers keep the flow's 45 ps setup margin) ran on a copy of run 23's global-route database, at the start of the database's own stage with global-route parasitics. A first version checked each change on parasitics that the swap had dropped, and the re-estimated database then missed setup by 158 ps on the reset tree into a clock gate's enable, where six repair buffers had gone one size down. Estimating the parasitics again before each check fixed it.

::

   power recovery: SLVT to LVT, guard 60 ps: 13800 kept, 324 undone
   power recovery: SLVT to LVT, guard 30 ps: 727 kept, 930 undone
   power recovery: SLVT to LVT, guard 10 ps: 49 kept, 1272 undone
   power recovery: SLVT to LVT, guard 0 ps: 1 kept, 1336 undone
   power recovery: 14577 of 15923 SLVT cells swapped for their LVT twins
   power recovery: one size down, guard 60 ps: 4683 kept, 419 undone
   power recovery: one size down, guard 30 ps: 190 kept, 509 undone
   power recovery: one size down, guard 10 ps: 47 kept, 620 undone
   power recovery: one size down, guard 0 ps: 5 kept, 689 undone
   power recovery: 4925 of 5615 cells one size down
   recovery took 879 s
   census: 91860 cells, SLVT 1857 (2.02%), area 12712.5

The SLVT share fell from 17.89% to 2.02% and the cell area by 2.6 um2, setup went from +45.2 to +44.8 ps at SS and hold stayed at +9.7 ps at FF. The rounds at 10 and 0 ps of guard kept 102 cells and undid 3,917, and the worst path ended 0.2 ps inside the margin, so the flow keeps only rounds at 60 and 25 ps. The trial wrote no database that went further.

Registers clocked while they hold
---------------------------------

Of release 1.1's 13,804 registers, 3,370 hang on no clock gate, and 3,246 of those change their output in fewer than 5% of the workload's cycles (from the same activity, against the clock's 1.1 GHz): 1,080 in the window store, 686 in the time base, 475 in the ingress, 352 in the interpolator, 239 in the egress, 169 in the sequencer, 144 in the table store and 101 in the media domain and resets. Each draws about 0.36 uW at its clock pin (4.94 mW over 13,804 registers), so together they draw about 1.2 mW there, and perhaps as much again in the leaf buffers that clock them. The largest single group is the window SRAMs' 1,024 read data registers, which load only in the cycle after a read (4.8% of cycles). Gating them is an RTL change of the same kind as the SRAM gates, worth an estimated 0.8 mW; it was not made in this round, and it stays listed in the README. The SRAM gates alone are expected to take about 17 mW off the SRAM clock pins, from the enable duties above, against the 4 mW that the goal asks for; run 26 measures it.
