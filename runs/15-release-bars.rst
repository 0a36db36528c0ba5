Run 15: make signoff with the release bars
==========================================

After run 14's record run, the clone of runs 11 and 14 was pulled to commit e8f1bdc, which adds the ECO's recorded figures to runs/signoff.csv and changes no input of a flow or ECO stage, and ``make signoff SIGNOFF_FLAGS=--release FLOW_CORES=12 SIGNOFF_CORES=8`` ran from 23:37 on 2026-12-26 to 00:26 on 2026-12-27. ``make`` found both configurations built: the first closure since run 11 (only the GDS merge of ``finish`` ran again) and the ECO since run 14 (its GDS newer than the signed-off database and the ECO's scripts). It ran the closure check on ``base`` and then both configurations' own checks and sign-off, with the release bars, side by side on 7 cores each.

::

   SIGNOFF PASS dsd2pcm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: every part passed on base
   census: 0 of 92502 standard-cell instances banned (0.00%), limit 0.0%
   changes: 2635 of 91186 standard-cell instances changed (2.89%), limit 10%
   SIGNOFF PASS dsd2pcm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: every part passed on base and kit_eco

Both sign-off runs were release runs (``"release": true`` in each report.json), and ``record`` passed for both against runs/signoff.csv, the ECO's figures being those that run 14's record run wrote. Every own check passed on both configurations: utilization (55.9% and 56.0%), SLVT share (18.03% and 18.05%), the clock report at SS, TT and FF, the scan shift simulation of each netlist, the four-state simulation, the census (limit 8% for the first closure, 0 for the ECO) and the list of changed instances. Every figure equals run 14's.

This run is release 1.0 of dsd2pcm, at commit e8f1bdc. It did not rebuild the flow or the ECO stages, which were built by runs 11 and 14 in the same clone from the same inputs.
