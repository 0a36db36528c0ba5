Run 35: release run of commit 97bcc00 (SRAM margin of 20 ps in the tree step)
==============================================================================

Run 35 is ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of commit 97bcc00 with an empty build folder, 12 threads, started at 14:22. This record was written while the run was in its last part: the first closure, the closure ECO, the kit-update ECO and revision 1's mapping had finished, and the sign-off checks of the three configurations had not begun. The own layout checks below were run by hand in the run's clone on its final databases (``make layout-checks``, ``FLOW_VARIANT`` base, eco and kit_eco, two or three threads), while the run went on.

Cause of run 34's late W2, W3 pair
----------------------------------

Run 34's record gave a likely cause (splitting early registers off a leaf speeds up the registers left on it). The databases of runs 33 and 34 were read against each other and do not bear it out: the earliest register that takes W2's and W3's data came in at the same time in both (336.7 and 336.8 ps at SS, 205.5 and 205.8 ps at FF), while the two clock pins came in 7.9 ps later at SS and 6.4 ps later at FF in run 34. The cells and the routes of the pair's clock path are the same in both runs, net by net and layer by layer (the branch net up the channel, ``clksram_1_net_1``, is 104.9 um long, 83.3 um of it on M5), but its extracted capacitance at SS rose from 15.0 to 20.2 fF (closure checks' SPEF), against 10.4 fF for the same branch of W0, W1: coupling to the signal wires routed beside it in the channel, which change when the design is routed again. The placement estimate of the tree step sees none of it. Against their earliest capturing register, the pairs moved between the tree step's estimate and the routed database by -15.5 to +15.6 ps at SS and -14.9 to +11.9 ps at FF over runs 33 and 34, while the tree step kept 5 ps.

Change
------

The tree step's SRAM margin is 20 ps at SS and FF (commit 97bcc00). On run 34's routed first closure the register paths into the macros had at least 258 ps of setup slack at SS and the macros' read data at least 139 ps of hold slack at FF, so an earlier SRAM clock costs nothing that binds; it adds hold slack on the paths into the macros, where run 34 had -0.4 ps at FF on W2.

Tree step
---------

The ingress port registers were aimed at -8.9 to -10.6 ps against the mean at SS and 113 leaves took a stage, as in run 33. With the new due times (W2, W3 by 339.0 ps at SS and 166.5 ps at FF on the estimate) W0, W1 hang on ``clknet_leaf_4_clk`` and W2, W3 on ``delaynet_11_clk``, each over one buffer; no net of the register tree brought T2, T3 in time, so the step delayed 33 and then 17 leaves of the table pairs' capturing registers a stage (15 undone because they came in after the latest register), after which T2, T3 hang on ``clknet_1_1_0_clk`` over three buffers and T0, T1 on ``clknet_0_clk`` over six. Every pair was in time on the estimate.

Global route and first closure
------------------------------

Global route: no overflow, routing usage 17.88%, 803,705 um; the pass on the global routes gave 219 leaves a stage against a floor of 380.6 ps (latest register 435.6 ps), none still early (run 34: 99). Detailed routing ended with no violation (70 minutes).

Closure check on the first closure's final database: setup +53.1 ps at SS, hold +0.06 ps at FF, four pins over the slew limit at SS (worst ``u_window_store/place10412/A``, 346.8 ps). The closure ECO stage then put 36 buffers on 27 nets for slew and 320 hold buffers (37 at 5 ps, 276 at 15 ps and 7 at 10 ps of margin); its routing check passed.

Clock report
------------

The own layout checks passed on both databases (exit 0, no line over). ``clk``:

.. list-table::
   :header-rows: 1

   * - Database
     - SS insertion, skew
     - TT skew
     - FF skew
   * - first closure
     - 392.5 ps, 62.7 ps
     - 56.9 ps
     - 55.1 ps
   * - closure ECO (signed-off first closure)
     - 392.3 ps, 64.0 ps
     - 56.8 ps
     - 54.8 ps

Every SRAM clock pin is ahead of its earliest capturing register at SS, TT and FF on both. The closest is W2 at every corner: 39.2, 26.0 and 18.7 ps ahead on the first closure, 38.7, 25.6 and 18.3 ps on the closure ECO (run 34: W3 2.1 ps ahead at SS, 2.0 and 4.5 ps after at TT and FF).

Kit-update ECO and revision 1
-----------------------------

The kit-update ECO finished. Its own layout checks (run by hand as above) fail on one line: ``clk`` insertion at SS 404.1 ps against 400, skew 65.2 ps (TT 58.5 ps, FF 56.6 ps). The latest registers are the egress entry group 1's (397.3 to 404.1 ps, +36.5 ps against the mean; 385.4 to 392.3 ps on the closure ECO), the next group ends at 398.2 ps: the raised capacitance of M2 to M7 adds about 12 ps at the end of the tree, and the tree step keeps no room for it under the insertion limit, since it brings early leaves up to the latest register and never brings a late group in. Every SRAM clock pin of the kit-update ECO is ahead of its earliest capturing register at SS, TT and FF (closest W2, by 36.5, 23.8 and 17.1 ps). Revision 1's mapping ended as in the trial on run 32: two M2 shorts left by the router at the pins of two spare BUFx4f, so its routing check and the target's last step fail (README, Open).

Not in this record
------------------

The sign-off checks of the closure ECO, the kit-update ECO and revision 1 (``signoff run`` with the release bars, scan shift, four-state simulation, the kit-update ECO's own checks), which the target runs after revision 1, had not finished when this record was written.
