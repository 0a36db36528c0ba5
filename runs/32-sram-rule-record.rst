Run 32: the first closure with spare cells and the SRAM rule restored
=====================================================================

Run 32 is the record run of release 1.3's flow. It is a fresh clone of commit 4b9a113 with an empty build folder, taken through placement by ``make place``, then brought to commit 44dd3a6 before the tree step and taken on by ``make finish`` and ``make signoff SIGNOFF_FLAGS=--record`` at the flow's default 12 threads. The commits between the two change the tree step, the clock report and comments, none of which placement reads, so placement is what 44dd3a6 builds. It is not a release run, since the clone changed commit on the way.

The change against run 31 is the rule for an SRAM pair in the tree step. A pair is in time only when its later clock pin comes in 5 ps ahead of its earliest capturing register at both SS and FF, and the clock report holds the same rule on the routed database with no margin and no setting. Run 31 had let the step pass a pair up to 10 ps behind its due time at FF (runs/31-spare-record.rst).

Tree step
---------

The placement is run 31's in every figure that the tree step prints, so the step found the same case. No net of the register tree brought the table pair T2/T3 in time, and the step delayed the early leaves of its capturing registers in two rounds::

    clock tree: clksram_3 from clknet_1_1_0_clk with 3 buffers, 332.2 ps (slow) 180.2 ps (fast), late
    clock tree: 17 leaves a stage later for clksram_3, now due by 336.2 ps (slow) and 171.7 ps (fast)
    clock tree: clksram_3 from clknet_1_1_0_clk with 3 buffers, 332.2 ps (slow) 180.2 ps (fast), late
    clock tree: 5 leaves a stage later for clksram_3, now due by 356.0 ps (slow) and 182.4 ps (fast)
    clock tree: clksram_3 from clknet_1_1_0_clk with 3 buffers, 332.2 ps (slow) 180.2 ps (fast), in time

The first round leaves the pair 8.5 ps behind its due time at FF, which run 31 accepted. The cause is the mix of wire and cells. The branch to the table channel is three 50 um stages of wire and the gate, so it speeds up by a factor of 1.84 from SS to FF, while the capturing registers sit behind a deeper tree of cells that speeds up by 1.93, so the first round moved the due time by 28.7 ps at SS but by 15.6 ps at FF (pair 332.2 / 180.2 ps, earliest register after the first round 341.2 / 176.7 ps). The second round delays the five leaves that were still inside the bound at FF, and the pair then meets the rule at both corners. No delayed leaf came in after the latest register, so none was undone, and no ingress port group had to be aimed later for the skew limit.

SRAM clock pins against their earliest capturing register (clock report, negative is ahead):

.. list-table::
   :header-rows: 1

   * - Pair
     - Tree step, SS / FF (estimate)
     - Global route, SS / TT / FF
     - Final database, SS / TT / FF
   * - W0, W1
     - -20.0 / -6.4 ps
     - -21.6 / -13.7 / -9.8 ps
     - -34.1 / -24.7 / -20.3 ps
   * - W2, W3
     - -26.1 / -10.7 ps
     - -26.1 / -16.3 / -11.3 ps
     - -21.8 / -13.0 / -8.2 ps
   * - T0, T1
     - -26.9 / -9.7 ps
     - -31.6 / -22.2 / -17.9 ps
     - -21.2 / -13.8 / -10.7 ps
   * - T2, T3
     - -28.8 / -7.2 ps
     - -32.4 / -19.6 / -13.3 ps
     - -27.6 / -15.5 / -9.7 ps

Each row gives the later pin of the pair. The tree step's figures are its last arrivals against the earliest capturing register (the due time plus the 5 ps margin), with the window pairs' due times as the step printed them before the leaves were delayed, since the step prints a due time again only for the pair it delays for.

First closure
-------------

Global routing had no overflow (usage 17.90%, 803,982 um) and detailed routing ended with no violation. The closure check on the final database (``signoff run --only slack,electrical``) passed every timing item, with setup +55.7 ps at SS and hold +8.7 ps at FF, and failed on slew at SS: four pins over 320 ps, the worst ``u_window_store/place10412/A`` at 345.9 ps. ``make signoff`` therefore ran the closure ECO stage on it.

The clock report on the final database, before the closure ECO:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` registers
     - Skew
     - Ingress port registers
     - Result
   * - SS
     - 299.2 to 383.5 ps
     - 84.3 ps (limit 70)
     - 318.2 to 327.7 ps
     - 1 over
   * - TT
     - 224.9 to 292.0 ps
     - 67.1 ps
     - 240.4 to 249.2 ps
     - pass
   * - FF
     - 184.1 to 242.4 ps
     - 58.3 ps
     - 197.0 to 205.7 ps
     - pass

The skew at SS misses the recovery's 70 ps. Without the earliest leaf it would be 65.3 ps, from the first ingress port register to the latest register. At global route that earliest leaf was ``clknet_leaf_4`` of lane 0's gated clock, five ``index_a`` registers at 343.4 ps against 361.5 ps for the next register that is not an ingress port register. Those registers feed SRAM addresses and take no read data, so the tree step's delayed leaves do not reach them. A leaf that small comes in early from the tree builder, and nothing in the tree step acts on one leaf of a gated group. This is listed open, and no fix was tried in this run.

The pictures runs/32-sram-rule-record-routing.png and runs/32-sram-rule-record-congestion.png show the routed first closure before the closure ECO.

Closure ECO, kit-update ECO and revision 1
------------------------------------------

The closure ECO (variant ``eco``) put 34 slew buffers on 24 nets and 125 hold buffers, routed 309 nets again globally with 88,592 nets keeping their global routes, and its detailed routing took 69 minutes with no violation left. The kit-update ECO started from it, and its detailed routing took 56 minutes with no violation left. Both then went through ``make signoff-checks`` with ``--record``:

.. list-table::
   :header-rows: 1

   * - Figure
     - First closure (``eco``)
     - Kit-update ECO
   * - Sign-off
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 28 passed
   * - Setup at SS, hold at FF
     - +49.7 ps, +9.7 ps
     - +31.1 ps, +8.3 ps
   * - ``power_mw``, ``cell_area_um2``
     - 62.063 mW, 12,365.5 um2 (estimate)
     - 62.531 mW, 12,453.6 um2 (estimate)
   * - ``clk`` at SS
     - up to 383.1 ps, skew 84.4 ps
     - skew 88.4 ps
   * - SRAM clock pins, closest at FF
     - W3, 8.5 ps ahead
     - W3, 6.8 ps ahead
   * - Own checks
     - layout checks fail on the skew at SS
     - layout checks fail on the skew at SS

Every SRAM clock pin of both configurations comes in ahead of its earliest capturing register at SS, TT and FF. The setup of the first closure fell from +55.7 ps to +49.7 ps in the closure ECO. Both configurations stay within 5 ps of release 1.2's +53.2 and +30.8 ps. The rows that ``--record`` wrote to the clone's runs/signoff.csv are not committed, since the run's own checks failed.

``make metal-eco`` stopped at once on the kit-update ECO's final database::

    metal_eco: 0 spare cells in 48 groups
    Error: metal_eco.tcl, 421 Empty command name ""

The mapping script found the 48 groups but none of their cells as free spares, so revision 1 was neither mapped nor signed off. The script had run before only on a development copy with spares put in after routing. The cause was not looked into in this run.
