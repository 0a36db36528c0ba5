Run 34: early leaves on the global routes (development run)
===========================================================

Run 34 takes run 33's first closure from its clock tree database through the global-route stage of commit 841714c, detailed routing and the final step (``make grt``, ``make route`` and ``make finish`` with ``FLOW_RESUME=1``, 12 threads), in a clone of 841714c into which run 33's results through the clock tree stage were copied. It is a development run: its clock tree stage was built by commit e1ad26f, whose tree step differs from 841714c's only in where its procedures are written and in one procedure for a centroid (read, not run again). It has no closure ECO, kit-update ECO or sign-off.

Global route
------------

Three starts of the stage stopped before this one: the clock buffer setting is handed to the clock tree stage only (fixed in ffc2779), and twice the resizer's hold repair after the pass stopped on an inconsistent parasitics state (EST-0104), once with the pass's rounds routed by the incremental global route and once routed in full. In both the pass itself brought 99 early leaves in range with one stage. The pass now ends the stage's hook, after the hold passes and the power recovery (841714c)::

    clock tree: 99 early leaves against a floor of 374.9 ps (latest register 429.9 ps), 0 still early

The stage's report before the hook: no overflow, routing usage 17.87%, 803,151 um, as run 33. The hook's last full global route prints no usage figures.

Setup and hold of the global-route database (``make stage-timing STAGE=5_1_grt``): no failing endpoint at either corner; worst setup +44.7 ps at SS, on ingress paths through hold buffers; worst hold +1.6 ps at FF (``u_ingress/assembly[0][50]`` to ``u_window_store/staging_data[50]``), against +10.0 ps before the pass in run 33.

The clock report on the global routes:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` registers
     - Skew (run 33)
     - Closest SRAM pin ahead of its first register
   * - SS
     - 368.7 to 429.0 ps
     - 60.3 ps (70.5 ps)
     - W3 by 23.4 ps
   * - TT
     - 272.8 to 327.4 ps
     - 54.6 ps (60.2 ps)
     - W3 by 15.7 ps
   * - FF
     - 219.6 to 272.7 ps
     - 53.0 ps (55.9 ps)
     - T2 by 8.7 ps

The ingress inputs' worst slack at SS on the global routes is 37.7 ps.

First closure
-------------

Detailed routing ended with no violation (61 minutes). On the final database, the closure check (``signoff run --only slack,electrical``) failed: setup +50.5 ps at SS, hold -0.4 ps at FF on one endpoint (``u_window_store/staging_data[120]`` to ``g_bank[2]``'s ``wd_in[120]``), and four pins over the slew limit at SS (worst ``u_window_store/place10412/A`` at 345.0 ps, the net of runs 32 and 33). The closure ECO stage was not run.

Own layout checks on the final database: ``clk`` at SS 324.2 to 385.4 ps, insertion inside 400 ps and skew 61.2 ps inside 70 (run 33: 74.1 ps); at TT 53.5 ps, at FF 51.7 ps. The ingress inputs' worst slack at SS is 50.5 ps. The SRAM rule fails for the window pair W2, W3: ahead of its earliest capturing register by 3.8 and 2.1 ps at SS, but after it by 0.1 and 2.0 ps at TT and by 2.9 and 4.5 ps at FF; every other SRAM clock pin is ahead at all three corners. The cause is not yet confirmed. The likely one, from how the pass works: splitting a net's early registers onto a buffer of their own takes load off the net's buffer, so the registers left on it come in earlier, and the pass does not look at the SRAM pairs' due times after it; the W2, W3 pair had 1.7 ps to spare at FF in run 33.
