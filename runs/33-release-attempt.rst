Run 33: release run of commit e1ad26f, stopped in the closure ECO
===================================================================

Run 33 is ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of commit e1ad26f with an empty build folder, at the flow's default 12 threads, started at 00:37 on 2026-12-30. A first start on commit d0a06c6 was stopped in its tree step, whose port floor of 20 ps under the skew limit moved the ingress port registers by 1.7 ps only; it left no figures. Run 33 was stopped at 02:55 in the closure ECO stage, after its first closure's final database showed the ``clk`` skew at SS over the clock report's limit, so it has no sign-off and declares nothing. The figures below are from its logs, from the closure check that ``make signoff`` ran, and from ``make layout-checks`` run on its global-route database and on its final database (the scripts of e1ad26f in a clone of their own).

The change against run 32 is the tree step's early-leaf pass and the ingress port registers' floor: after the port registers are hung, every leaf with a register earlier than the latest register less the clock report's skew limit at SS plus 30 ps gets stages ahead of it, and the port registers are aimed no earlier than that floor.

Tree step
---------

The placement is run 32's in every figure the step prints before the port registers. The floor raised the port registers' aim::

    clock tree: ingress port registers aimed at 356.9 ps instead of 345.2 ps, the latest register is at 396.9 ps
    clock tree: 23 ingress port registers on clkport_0, -8.9 ps against the mean at the slow corner (+17.8 ps before)
    clock tree: 23 ingress port registers on clkport_1, -9.4 ps against the mean at the slow corner (+16.0 ps before)
    clock tree: 21 ingress port registers on clkport_2, -10.6 ps against the mean at the slow corner (+14.3 ps before)

113 leaves took stages (105 one, 6 two, 2 three), each brought within range; lane 0's leaf that set run 32's skew went from 322.7 to 372.1 ps with three stages. Every SRAM pair was in time at its first candidate, with no delayed leaves, since the later capturing registers moved the due times (the table pairs from 307.5 to 351.4 ps at SS). Later pin of each pair against its due time (SS / FF): W0, W1 334.7 / 177.4 ps against 355.3 / 182.9 ps; W2, W3 342.0 / 179.6 against 354.0 / 181.5; T0, T1 326.0 / 171.8 against 351.4 / 177.5; T2, T3 325.7 / 176.6 against 351.4 / 177.5. The stage's hold repair put in 1,060 buffers (run 32: 1,010).

Global route
------------

No overflow, routing usage 17.87%, 803,151 um of wire; setup +45.3 ps and hold +10.0 ps as the stage reports them. The clock report on the global routes:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` registers
     - Skew
     - Closest SRAM pin ahead of its first register
   * - SS
     - 359.4 to 429.9 ps
     - 70.5 ps (limit 70)
     - W3 by 23.0 ps
   * - TT
     - 268.1 to 328.3 ps
     - 60.2 ps
     - W3 by 15.4 ps
   * - FF
     - 217.1 to 273.0 ps
     - 55.9 ps
     - T2 by 8.6 ps

The insertion delay on the global routes (429.9 ps) is over the 400 ps of the routed check, as in run 32 (427.1 ps), whose routed figure was 383.5 ps.

First closure
-------------

Detailed routing ended with no violation (649,306 um, 57 min 41 s, 39.3 GB at its peak). The closure check on the final database passed every timing item, setup +47.7 ps at SS (``s_axis_tdata[7]`` to its port register) and hold +8.4 ps at FF, and failed on slew at SS: seven pins over 320 ps, the worst ``u_window_store/place10412/A`` at 348.1 ps, the same net as run 32's. ``make signoff`` started the closure ECO stage, and the run was stopped in its detailed routing.

Own layout checks on the final database (before the closure ECO):

- core utilization 55.3%, SLVT share 1.30%;
- stream port registers 4.9 to 15.2 um from their pins; the ingress inputs' worst slack 47.7 ps at SS, with two or three hold buffers on each ingress path; ``m_axis_tready`` 400.5 ps used of 472;
- ``clk`` at SS: 313.5 to 387.5 ps, insertion inside 400 ps, skew 74.1 ps, over the limit of 70 ps; at TT 296.8 ps and 63.1 ps, at FF 247.4 ps and 57.8 ps, inside the clock report's 450 ps and 100 ps;
- every SRAM clock pin ahead of its earliest capturing register at SS, TT and FF; the closest is W3, by 10.0 ps at SS, 4.7 ps at TT and 1.7 ps at FF.

The skew at SS is set at both ends by groups that the tree step's placement estimate did not see as outliers. The latest registers are the egress entry group 1 (``u_egress/g_entry[1]``, 380.1 to 387.5 ps, its mean +34.9 ps against the clock's), 11.1 ps after the next group (lane 7's ``next`` group, up to 376.4 ps); on the global routes the same group is latest at 429.9 ps, +34.9 ps. The earliest are lane 0's ``next``, ``lane`` and ``older`` groups from 313.5 ps. At the tree step the latest register was 26.7 ps after the mean and every leaf was within 40 ps of it; routed, the latest is 39.1 ps after the mean and the earliest 74.1 ps before the latest. The placement estimate reads the clock's spread narrower than the routes, while the global routes track the routed skew within 4 ps (run 32: 83.7 and 84.3 ps; run 33: 70.5 and 74.1 ps). Commit 29bf84d takes the early leaves again on the global routes for that reason.

The ingress port registers now come in 8.1 ps before the mean at SS (run 32: 25.7 ps), since the floor aimed them later; the ingress paths took hold buffers and their setup slack fell to 47.7 ps, inside the ingress target.

Pictures: runs/33-release-attempt-routing.png (routing of the first closure's final database) and runs/33-release-attempt-congestion.png (its congestion heat map), shrunk by ``scripts/record_pictures.sh base 33-release-attempt``.
