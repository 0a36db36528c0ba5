Run 31: the first closure with spare cells, placed without the routability mode
================================================================================

Run 31 is the record run of release 1.3's flow: a fresh clone of commit 4996546 with an empty build folder, ``make signoff SIGNOFF_FLAGS=--record`` at 10 threads (8 through placement), with the spare cells in and global placement without the routability mode (runs/30-spare-cells.rst). It is not a release run: the tree step stopped twice and the run was resumed at the tree step from its own placement after each fix, which leaves synthesis, floorplan and placement as the clone built them.

Tree step
---------

The tree step stopped on the table SRAMs, as run 30's first attempt had with the mode on::

    clock tree: u_table_store/g_bank\[2\].u_sram/u_macro and u_table_store/g_bank\[3\].u_sram/u_macro due by 307.5 ps (slow) and 156.1 ps (fast), 1024 registers take their data
    clock tree: clksram_3 from clknet_1_1_0_clk with 3 buffers, 332.2 ps (slow) 180.2 ps (fast), late
    Error: cts.tcl, 90 clock tree: no register tree net brings clksram_3 in time

A copy of the step that printed the earliest capturing registers (a clone of the same commit, resumed from run 31's placement) showed one lane leaf far ahead of the rest: ``g_lane[0].u_lane/entry_r[2][15]`` on ``clknet_leaf_9`` of lane 0's gated clock at 312.5 ps at SS, then lane 0's leaves 8 and 7 at 329.4 and 334.5 ps. No net of the register tree reached the channel of T2 and T3 before 322 ps. Two changes to the tree step followed (commits 1143598 and 4b9a113):

- When no net brings a pair in time, each leaf buffer that feeds a register taking the pair's data within 10 ps of the earliest candidate's arrival (as predicted, or as last hung) gets one stage ahead of it, up to three rounds, and the pair's due time is taken again. The first form, on the trial copy, delayed 6 leaves in two rounds and brought the due time to 347.0 and 180.1 ps, leaving the pair 0.1 ps late at FF. In run 31 the second form delayed 17 leaves in one round (due by 336.2 and 171.7 ps) and stopped in the second on a leaf net with no buffer driver, which is now skipped.
- A pair was taken as in time when it was ahead at SS and at most 10 ps behind its due time at FF. This was wrong and is withdrawn (commit 44dd3a6). The due time already holds the 5 ps margin, so the rule passed a pair up to 5 ps after its earliest capturing register at FF, which the fast-corner clock report fails on the routed database, and a later SRAM clock takes hold slack from the macro's own inputs at FF, where hold is tightest.

The run stopped in the tree step's growing phase when the machine's session ended, and its build folder did not survive. Nothing of run 31 beyond the log lines above was measured. Run 32 repeats it with the rule of release 1.2 restored.
