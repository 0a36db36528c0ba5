Run 11: make signoff again from a new clone
============================================

To see whether a clean checkout repeats run 10 and passes against the figures that run 10 recorded, a new clone of commit fea56ea ran ``make finish FLOW_CORES=12`` (15:24 to 17:15 on 2026-12-26, beside run 10's record run and a dry run of the continuous integration), and then, after ``git pull`` to commit d9d2f9f, ``make signoff FLOW_CORES=12 SIGNOFF_CORES=8``. The commits between the two touch no flow stage (run record, README, specification, a comment in ``flow/config.mk``, runs/signoff.csv), and ``make -n finish`` had nothing to do after the pull.

Every stage database from the floorplan to detailed routing had the same hash as in run 10 (for example ``2_1_floorplan`` 01caa156bf80, ``4_1_cts`` 6ff3799b4e8b, ``5_2_route`` a2831c3a7f9f), apart from ``5_1_grt``, whose hash differed while the routed database built from it was the same. The router's violation counts went 31,265, 3,891, ... 0 in both runs.

Result
------

The closure check on ``base`` passed (setup 45.548 ps, hold 6.904 ps, as in run 10), so the ECO stage did not run; the layout checks, the scan shift simulation (16 chains, 0 mismatches), the four-state simulation and the kit-update census passed, and the whole sign-off, now comparing against runs/signoff.csv, gave::

   SIGNOFF PASS dsd2pcm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_instant_cycles=2223 synth_cells=93977 die_area_um2=55019 core_area_um2=52971 cell_area_um2=12656 wire_length_um=6.3977e+05 power_mw=80.148 period_ns=0.909 setup_slack_ns=0.045548 hold_slack_ns=0.006904 timed_endpoints=58764 exceptions=8 excepted_endpoints=144 max_delays_ns=55.198 instants_per_second=4.9488e+05 core_aspect=1.5
   signoff: every part passed on base

Every figure equals run 10's. The make target ended at 18:03, with the locked limits beside the clone (``lock`` passed).
