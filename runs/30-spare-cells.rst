Run 30: spare cells in the first closure, placement without the routability mode, and the first metal-only mapping
==================================================================================================================

Release 1.3 puts groups of spare cells into the first closure, so that revision 1 of the block (MSB-justified samples, the revision in the egress header) can be made on the kit-update ECO's database in the metal layers alone (specification, sections Spare cells and Metal-only ECO). This record covers the trials that decided the groups, the placement setting and the mapping script, all on commit 7709e0f and its successors up to 4996546. The record run of the whole flow with the groups in (run 31) has a record of its own.

Trial placements
----------------

A clone of 7709e0f took release 1.2's synthesis and floorplan results and ran the tap step, with the first form of the groups (40 groups of 17 cells, no channel groups), through global placement twice at 7 threads: once with the placer's routability mode (variant ``spare``), once without it (``rt0``, ``GPL_ROUTABILITY_DRIVEN=0``). The first form left the spares' supply pins off the grid, because ``global_connect`` passes over a dont-touch cell, and the flow check caught it (1,360 supply pins off a supply net). The hook now joins the supplies before it marks the spares dont-touch, and both trials ran again from the tap step.

.. list-table::
   :header-rows: 1

   * - Global placement
     - Run 28 (release 1.2, mode on)
     - Spares, mode on
     - Spares, mode off
   * - routability rounds
     - 13
     - 18, "could not reach target"
     - none
   * - artificial inflation kept
     - 155.04 um2
     - 160.97 um2 (+1.28%)
     - none
   * - HPWL after detailed placement
     - 551,117 um
     - 526,225 um
     - 489,288 um

With the mode off, the trial went on to the tree and global route. The clock report at SS on its global routes gave ``clk`` at 368.0 to 441.9 ps with 73.9 ps of skew, against run 29's 367.2 to 461.5 ps and 94.3 ps on release 1.2's netlist without spares, and against 428.3 ps and 69.8 ps for release 1.2's own placement at the same stage. Release 1.2 came 42.2 ps earlier and 6.4 ps tighter at sign-off than at global route, so this trial would sit near the 400 ps limit there.

The tree on the placement without the mode
------------------------------------------

The mode-off trial's tree was taken apart on its global routes, with the trial of run 29 and release 1.2 beside it (scripts outside the project that walk every clock path at SS). Its latest registers are the free-running ones (377.7 to 437.3 ps), under three level-4 buffers whose stages take 53 to 58 ps with 64 to 85 ps of input slew, against 37 to 40 ps elsewhere. The window and table SRAM branches of two pairs hang on ``delaynet_30_clk``, inside the free trunk's delay chain, with their first buffer 50 um out, which raises the slew into the next delay buffer from 10.8 to 28.3 ps and the latest free registers by about 16 ps (418.1 ps without the SRAM branches, 434.5 ps with them). Lane gate groups whose registers lie in two places (lane 0: offset registers at x = 20 to 50 um, the rest at 190 to 275 um) get tree levels 80 to 120 um long and 30 to 55 ps of spread. Underneath, the tree step balances on the placement estimate, with clock wires at M5's resistance, while the global routes read long clock wires much later: without the far-register, ingress and SRAM sections, the same tree read 349 to 406 ps at the placement estimate and 362 to 426 ps on global routes.

One change was tried to global route on that placement: a register branch starts with a buffer beside the driver of the net it hangs on, so the net carries one more pin and no branch wire. It moved ``clk`` at SS from 441.9 to 438.5 ps and the skew from 73.9 to 70.5 ps, with the worst clock slew 5 ps higher, and is not taken. Splitting slow tree nets into twins (latest 445.9 ps), hanging late gates higher up with the delay buffers on the latest path bypassed (442.0 ps) and repeaters on tree wires over 60 um (476.4 ps) were judged on a clock-only global route of the tree stage against its own baseline of 426.0 ps, and each made it worse. The next step that follows from the analysis is to keep the SRAM branches off the free trunk's delay chain; it was not tried.

Clock slew of the kit-update ECO
--------------------------------

Release 1.2's kit-update ECO had 59.8 ps of clock slew at TT on ``u_time_base/g_stream[0].stamp[17]`` against sign-off's 60 ps (the first closure 53.7 ps). Sign-off takes the larger of rise and fall slew at every register and macro clock pin at TT, and an OpenROAD session with its libraries, its extraction and the flow's SDC gave the same 53.717 and 59.835 ps. The pin hangs on ``clknet_2_1_0_u_time_base/g_stream[0].stamp_gated_clk``, a BUFx16f leaf buffer below stream 0's stamp gate with 12 SDFHx1 loads and 71.3 um of wire on M2 and M3, 67% of its 17.94 fF load. The tree builder put the buffer at its branch point, 21 um east of its registers' centroid and 47.9 um from ``stamp[17]``, and the driver's own output slew is 13.1 ps: the rest builds up along the wire. In the ECO no cell moved or changed there, and 86% of the rise (+5.3 ps) is the raised capacitance, 14% (+0.8 ps) the net's new route. Five pins came within 5 ps of the limit in the ECO, all stamp registers of streams 0 and 3.

A larger gate or leaf buffer changes nothing there (59.8 and 58.5 ps with the ECO's extraction). Moving the leaf buffer to its registers' centroid gives about 24 ps by estimate. On the placement without the routability mode, the trial's tree already gives 18.8 ps at TT on that pin, since the time base no longer spreads its stamp registers across the south-west corner.

Design review of the plan
-------------------------

The plan of both parts was read against release 1.2's databases before the scripts were used (doc/design_review.rst, section Spare cells and revision 1). It found that synthesis shares one gate among the nine slot bits that carry sample bit 23 (an OR2 for the even slot, a NAND2 for the odd one), so revision 1 needs 16 copies, and that one NAND2 per group put most copies 16 to 48 um from their loads. Groups now hold two NAND2 and two NOR2 cells (19 cells), and two groups stand in each macro channel for the 3,064 cells there: 48 groups, 912 cells.

The first record attempt
------------------------

A fresh clone of ed2a56f (the 19-cell groups with the channel groups, mode on) ran ``make signoff SIGNOFF_FLAGS=--record`` at 8 threads. The flow check's spare items passed on its placement: 48 groups, every mix right, 912 spares or 1.07% of 85,257 standard cells other than taps, and every standard cell within 22.8 um of a group. The tree step then stopped::

    clock tree: u_table_store/g_bank\[2\].u_sram/u_macro and u_table_store/g_bank\[3\].u_sram/u_macro due by 313.0 ps (slow) and 156.9 ps (fast), 1024 registers take their data
    clock tree: clksram_3 from clknet_1_1_0_clk with 3 buffers, 322.6 ps (slow) 174.5 ps (fast), late
    Error: cts.tcl, 90 clock tree: no register tree net brings clksram_3 in time

The table SRAMs must be clocked no later than the earliest lane register that takes their data. On this placement the earliest of those registers came at 318 ps at SS (run 28: 347 ps), and no net of the register tree reaches the channel mouth of T2 and T3 early enough. The trial without the mode built its tree with the table pairs due by 344.0 ps and hung in time. With the mode chasing an estimate that it never reaches, 15% more wire in release 1.2, and now a tree that cannot be built, the flow places without it from commit 4996546 (flow/config.mk, with the reason). The record run of that commit is run 31.

The flow check seen failing
---------------------------

On a copy of the first attempt's placed database with the 19 cells of group ``b9_0`` removed and one input of a spare XOR2 untied, the flow check gave three misses::

    MISS  spare groups           47 groups, 48 from the grid of 30 um and two in each of 4 channels
    MISS  spare ties             1 spare pins not tied to their group's TIELO or outputs not open, 1 spares not FIRM and dont-touch
    MISS  spare reach            every standard cell within 37.6 um of a group (output184), at most 25 um

The mapping script on a development database
--------------------------------------------

``eco/metal_eco.tcl`` was first run on a development copy of run 28's kit-update ECO database, into which the first form of the groups had been put in free space after routing (their tie nets unrouted). The copy is not a product of the flow, and the run only tests the mapping. It reconnected 130 pins and used 19 spares::

    metal_eco: FIFO bit 23 from sample bit 15 at spare_7_0_OR2x2_5/A, 1 gates copied
    metal_eco: FIFO bit 55 from sample bit 15 at spare_7_0_NAND2x1_10/A, 1 gates copied
    metal_eco: header bit 48 from 1 at u_egress/_4271_/B
    metal_eco: 130 pins reconnected, 19 spares used, 80 nets to route

Sign-off's equivalence check against the patched RTL as synthesized again (``make metal-synth``) passed on the mapped netlist (6 of 6 items) and failed on the unmapped one, with 992 registers' next states differing: the 16 FIFO entries' 62 changed bits. Routing the 80 nets with every other wire held took 18 minutes at 4 threads and left 5 M2 shorts with held wires by the spares of the first row, which were put there after routing, and the script stopped on the copy's unrouted tie nets. Neither happens on a flow database, whose spares stand before routing; run 31 routes the real change.

Not run
-------

The mode-on placement with the 19-cell groups was not taken past the failed tree step. The spare cells' cost in area, leakage, utilization and setup is measured on run 31 against run 28.
